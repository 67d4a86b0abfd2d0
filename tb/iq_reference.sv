// Issue queue reference model

package iq_reference;

  localparam int TILES = 8;
  localparam int SLOTS = 64;
  localparam int TAGS = 256;
  localparam int WINDOW_DEPTH = 8;
  localparam int SHADOW_DEPTH = 16;
  localparam int REUSE_CYCLES = 16;
  localparam int LOAD_MISS_CYCLES = 4;
  localparam int DISPATCH_CYCLES = 8;
  localparam int LOCAL_CYCLES = 1;
  localparam int REMOTE_CYCLES = 4;
  localparam int EPOCH_CYCLES = 16;
  localparam int MISS_APPLY_CYCLES = 10;
  localparam int WAKE_CYCLES = 3;
  localparam int SELECT_TO_PORT = 3;
  localparam int MAX_OPS = 65536;
  localparam int MAX_LINKS = 3 * MAX_OPS;
  localparam int HISTORY = 256;
  localparam int NONE = -1;
  localparam int NEVER = -1000000;
  localparam int OPEN = 1000000000;
  localparam int ERROR_RING = 1024;

  class scoreboard;

    int cycle;
    int epoch_start;
    int errors;
    int quiet_errors;
    bit allow_bad_load;
    bit exact_enable;

    // check counters
    int count_issue;
    int count_replay;
    int count_release;
    int count_spec;
    int count_exact_local;
    int count_exact_remote;
    int count_bound_dispatch;
    int count_exempt;

    // op table
    int        op_count;
    int        op_tile        [MAX_OPS];
    int        op_lane        [MAX_OPS];
    int        op_dispatch    [MAX_OPS];
    bit [2:0]  op_src_valid   [MAX_OPS];
    bit [23:0] op_src_tag     [MAX_OPS];
    int        op_producer    [MAX_OPS][3];
    bit        op_dst_valid   [MAX_OPS];
    bit [7:0]  op_dst_tag     [MAX_OPS];
    bit        op_load        [MAX_OPS];
    bit [63:0] op_payload     [MAX_OPS];
    int        op_slot        [MAX_OPS];
    int        op_issues      [MAX_OPS];
    int        op_first_issue [MAX_OPS];
    int        op_last_issue  [MAX_OPS];
    bit        op_last_spec   [MAX_OPS];
    bit        op_first_spec  [MAX_OPS];
    bit        op_final       [MAX_OPS];
    int        op_final_cycle [MAX_OPS];
    int        op_origin      [MAX_OPS];
    int        op_origin_any  [MAX_OPS];
    int        op_older_open  [MAX_OPS];
    int        op_older_waiting [MAX_OPS];
    bit        op_missed      [MAX_OPS];
    int        op_miss_cycle  [MAX_OPS];
    int        op_fill_cycle  [MAX_OPS];
    bit        op_dropped     [MAX_OPS];
    int        op_consumers   [MAX_OPS];

    int link_op   [MAX_LINKS];
    int link_next [MAX_LINKS];
    int link_count;

    int payload_index [bit [63:0]];

    // register table
    int tag_producer  [TAGS];
    int tag_refs      [TAGS];
    int tag_last_wake [TAGS];

    // tile state
    int slot_op       [TILES][SLOTS];
    int spec_open     [TILES];
    int spec_peak     [TILES];
    int open_peak     [TILES];
    int tile_open     [TILES][$];
    int issue_ring_op    [TILES][HISTORY];
    int issue_ring_cycle [TILES][HISTORY];
    int issue_ring_count [TILES];
    int occupancy_ring   [TILES][HISTORY];

    // load pipes
    int load_at_port [2][8];
    int load_at_cycle[2][8];
    int miss_ring    [HISTORY];
    int miss_count;

    // cycle batch
    int batch_op [TILES];
    int batch_count;

    // Dispatch throttle. A write moves GAP from gap_old to gap_new at one clk edge that the bench
    // cannot see, so groups taken up to switch_low use gap_old, those after switch_high use
    // gap_new, and each one in between may use either, in order.
    int gap_old;
    int gap_new;
    int switch_low;
    int switch_high;
    int gap_write;
    bit gap_write_open;
    bit gap_exact;
    int gap_take;
    int gap_take_write;
    bit gap_maybe_old;
    bit gap_maybe_new;
    bit gap_placing;
    int gap_length_old;
    int gap_length_new;
    int count_gap_low;
    int count_gap_exact;
    int count_gap_placed;

    // ERROR_STATUS. Offences are booked for the clk edge at which the core records them, one a
    // group, and the value held before each edge is kept so that an access can be placed on the
    // edge at which the core served it once the transfer has ended.
    bit        error_load_tile;
    bit        error_overflow;
    bit [2:0]  error_tile;
    bit [2:0]  error_lane;
    int        offence_edge [ERROR_RING];
    bit [2:0]  offence_tile [ERROR_RING];
    bit [2:0]  offence_lane [ERROR_RING];
    bit [10:0] error_before [ERROR_RING];
    int        error_edge   [ERROR_RING];
    int        error_first;
    int        error_resets;
    int        count_offences;
    int        count_error_reads;
    int        count_error_clears;
    int        count_error_met;

    function new();
      errors = 0;
      quiet_errors = 0;
      allow_bad_load = 0;
      exact_enable = 1;
      count_issue = 0;
      count_replay = 0;
      count_release = 0;
      count_spec = 0;
      count_exact_local = 0;
      count_exact_remote = 0;
      count_bound_dispatch = 0;
      count_exempt = 0;
      count_gap_low = 0;
      count_gap_exact = 0;
      count_gap_placed = 0;
      count_offences = 0;
      count_error_reads = 0;
      count_error_clears = 0;
      count_error_met = 0;
      error_resets = 0;
      gap_write = 0;
      op_count = 0;
      link_count = 0;
      cycle = 0;
      flush();
      clear_peaks();

      // A bin must outlive the drop window of a miss of a load selected in its last cycle
      if (EPOCH_CYCLES < MISS_APPLY_CYCLES + WAKE_CYCLES)
        fail($sformatf("epoch of %0d cycles is shorter than the miss latency %0d plus the wakeup latency %0d",
                       EPOCH_CYCLES, MISS_APPLY_CYCLES, WAKE_CYCLES));
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
      else
        quiet_errors++;
    endfunction

    function string describe(int k);
      string kind = "op";
      if (op_load[k])
        kind = "load";
      return $sformatf("%s %0d (tile %0d lane %0d dispatched %0d payload %016h)",
                       kind, k, op_tile[k], op_lane[k], op_dispatch[k], op_payload[k]);
    endfunction

    function string producers_text(int k);
      string text = "";
      for (int j = 0; j < 3; j++) begin
        int p = op_producer[k][j];
        if (!op_src_valid[k][j])
          continue;
        if (p == NONE) begin
          text = {text, $sformatf(" [src %0d tag %0d: no producer]", j, op_src_tag[k][j*8 +: 8])};
          continue;
        end
        text = {text, $sformatf(" [src %0d tag %0d: op %0d tile %0d%s issues %0d first %0d last %0d spec %0d final %0d origin %0d",
                                j, op_src_tag[k][j*8 +: 8], p, op_tile[p], op_load[p] ? " load" : "", op_issues[p],
                                op_first_issue[p], op_last_issue[p], op_last_spec[p], op_final_cycle[p], op_origin[p])};
        if (op_missed[p])
          text = {text, $sformatf(" missed %0d filled %0d", op_miss_cycle[p], op_fill_cycle[p])};
        text = {text, "]"};
      end
      return text;
    endfunction

    function string older_text(int k);
      string text = "";
      int tile = op_tile[k];
      for (int n = k - 1, shown = 0; n >= 0 && shown < 6; n--)
        if (op_tile[n] == tile && !op_dropped[n]) begin
          text = {text, $sformatf(" [op %0d dispatched %0d first %0d last %0d spec %0d final %0d]",
                                  n, op_dispatch[n], op_first_issue[n], op_last_issue[n], op_last_spec[n], op_final_cycle[n])};
          shown++;
        end
      return text;
    endfunction

    // Forget every op in flight, as a core reset does
    function void clear_peaks();
      for (int i = 0; i < TILES; i++) begin
        spec_peak[i] = 0;
        open_peak[i] = 0;
      end
    endfunction

    function void flush();
      epoch_start = NEVER;
      for (int k = 0; k < op_count; k++)
        if (!op_final[k])
          op_dropped[k] = 1;
      payload_index.delete();
      for (int t = 0; t < TAGS; t++) begin
        tag_producer[t] = NONE;
        tag_refs[t] = 0;
        tag_last_wake[t] = NEVER;
      end
      for (int i = 0; i < TILES; i++) begin
        for (int s = 0; s < SLOTS; s++)
          slot_op[i][s] = NONE;
        spec_open[i] = 0;
        tile_open[i].delete();
        issue_ring_count[i] = 0;
        for (int h = 0; h < HISTORY; h++)
          occupancy_ring[i][h] = 0;
      end
      for (int p = 0; p < 2; p++)
        for (int h = 0; h < 8; h++) begin
          load_at_port[p][h] = NONE;
          load_at_cycle[p][h] = NEVER;
        end
      miss_count = 0;
      throttle_reset();
      error_reset();
    endfunction

    // Throttle

    // A core reset clears GAP and ends a running gap. Whatever held disp_ready before it is
    // unknown until the test says so again.
    function void throttle_reset();
      gap_old = 0;
      gap_new = 0;
      switch_low = NEVER;
      switch_high = NEVER;
      gap_write_open = 0;
      gap_write++;
      gap_exact = 0;
      gap_take = NEVER;
    endfunction

    // GAP as a read returns it once the last write has completed
    function int throttle_value();
      return gap_new;
    endfunction

    function string gap_lengths();
      if (gap_maybe_old && gap_maybe_new && gap_length_old != gap_length_new)
        return $sformatf("%0d or %0d", gap_length_old, gap_length_new);
      if (gap_maybe_old)
        return $sformatf("%0d", gap_length_old);
      return $sformatf("%0d", gap_length_new);
    endfunction

    // A write to DISPATCH_THROTTLE starts. Groups taken up to this cycle keep the old GAP.
    function void throttle_write_begin(bit [31:0] data, bit [3:0] strobe);
      gap_write++;
      gap_old = gap_new;
      if (strobe[0])
        gap_new = data[3:0];
      switch_low = cycle;
      switch_high = OPEN;
      gap_write_open = 1;
    endfunction

    // The write completes in the APB cycle that samples apb_pready, so a group taken after the
    // clk cycle that holds that edge uses the new GAP. A write that ends in an error, or that an
    // APB reset abandoned without effect, leaves the old GAP.
    function void throttle_write_end(bit error, string outcome = "ended with PSLVERR");
      if (!gap_write_open)
        return;
      gap_write_open = 0;
      if (error) begin
        if (switch_high != OPEN && gap_old != gap_new)
          fail($sformatf("a group taken by %0d started a gap of %0d cycles, written by a DISPATCH_THROTTLE write that %s",
                         switch_high + 1, gap_new, outcome));
        if (gap_take != NEVER && gap_take_write == gap_write) begin
          gap_maybe_new = 0;
          if (!gap_maybe_old)
            gap_take = NEVER;
        end
        gap_new = gap_old;
        switch_low = NEVER;
        switch_high = NEVER;
        return;
      end
      if (switch_high > cycle + 1)
        switch_high = cycle + 1;
    endfunction

    // Narrow the cycle of the write's effect once a gap shows which GAP its group used
    function void throttle_place();
      if (!gap_placing || gap_take_write != gap_write || switch_low == NEVER || gap_maybe_old == gap_maybe_new)
        return;
      gap_placing = 0;
      count_gap_placed++;
      if (gap_maybe_old && gap_take > switch_low)
        switch_low = gap_take;
      if (gap_maybe_new && gap_take - 1 < switch_high)
        switch_high = gap_take - 1;
      if (switch_low > switch_high)
        fail($sformatf("the group taken at %0d started a gap of %0d cycles, out of order with the other groups taken during the DISPATCH_THROTTLE write (GAP %0d to %0d)",
                       gap_take, gap_maybe_old ? gap_length_old : gap_length_new, gap_old, gap_new));
    endfunction

    // Each cycle out of reset: disp_ready against the gap of the last group taken. With gap_exact
    // set nothing else holds disp_ready, so it must rise in the first cycle after the gap.
    function void throttle_cycle(bit ready, bit taken);
      if (gap_take != NEVER) begin
        int k = cycle - gap_take;
        bit old_fits;
        bit new_fits;
        if (ready) begin
          old_fits = gap_maybe_old && gap_length_old < k;
          new_fits = gap_maybe_new && gap_length_new < k;
          if (!old_fits && !new_fits)
            fail($sformatf("disp_ready high at %0d, %0d cycles after the group taken at %0d, whose gap is %s cycles",
                           cycle, k, gap_take, gap_lengths()));
          else begin
            gap_maybe_old = old_fits;
            gap_maybe_new = new_fits;
            if (gap_exact)
              count_gap_exact++;
            throttle_place();
          end
          gap_take = NEVER;
        end else begin
          old_fits = gap_maybe_old && gap_length_old >= k;
          new_fits = gap_maybe_new && gap_length_new >= k;
          if ((old_fits || !gap_maybe_old) && (new_fits || !gap_maybe_new))
            count_gap_low++;
          if (gap_exact) begin
            if (!old_fits && !new_fits) begin
              fail($sformatf("disp_ready low at %0d, %0d cycles after the group taken at %0d, whose gap is %s cycles, with nothing else holding it",
                             cycle, k, gap_take, gap_lengths()));
              gap_take = NEVER;
              gap_exact = 0;
            end else begin
              gap_maybe_old = old_fits;
              gap_maybe_new = new_fits;
              throttle_place();
            end
          end else if (!old_fits && !new_fits)
            gap_take = NEVER;
        end
      end else if (gap_exact && !ready) begin
        fail($sformatf("disp_ready low at %0d with no gap running and nothing else holding it", cycle));
        gap_exact = 0;
      end

      if (taken) begin
        gap_take = cycle;
        gap_take_write = gap_write;
        gap_length_old = gap_old;
        gap_length_new = gap_new;
        gap_maybe_old = (cycle <= switch_high);
        gap_maybe_new = (cycle > switch_low);
        gap_placing = gap_maybe_old && gap_maybe_new && gap_old != gap_new;
      end
    endfunction

    // Error status

    // A core reset clears every field, and offences booked past it never reach the register
    function void error_reset();
      error_load_tile = 0;
      error_overflow = 0;
      error_tile = 0;
      error_lane = 0;
      for (int h = 0; h < ERROR_RING; h++) begin
        offence_edge[h] = NEVER;
        error_edge[h] = NEVER;
      end
      error_first = OPEN;
      error_resets++;
    endfunction

    function bit [10:0] error_value();
      return {error_lane, 1'b0, error_tile, 2'b00, error_overflow, error_load_tile};
    endfunction

    // A group taken at this cycle's edge reaches ERROR_STATUS through the dispatch input register,
    // so the core records it one edge later. Lanes come in order, so the lowest lane is kept.
    function void offence(int tile, int lane);
      int edge_number = cycle + 1;
      int h = edge_number % ERROR_RING;
      if (offence_edge[h] == edge_number)
        return;
      offence_edge[h] = edge_number;
      offence_tile[h] = tile[2:0];
      offence_lane[h] = lane[2:0];
      count_offences++;
    endfunction

    function bit offence_at(int edge_number);
      return offence_edge[edge_number % ERROR_RING] == edge_number;
    endfunction

    // One clk edge: an offence with a clear becomes the new first error, one without a clear
    // sets OVERFLOW when LOAD_TILE is already held
    function void error_apply(int edge_number, bit clear);
      int h = edge_number % ERROR_RING;
      bit hit = offence_at(edge_number);
      if (clear) begin
        error_load_tile = hit;
        error_overflow = 0;
        error_tile = hit ? offence_tile[h] : 3'd0;
        error_lane = hit ? offence_lane[h] : 3'd0;
      end else if (hit) begin
        if (error_load_tile)
          error_overflow = 1;
        else begin
          error_load_tile = 1;
          error_tile = offence_tile[h];
          error_lane = offence_lane[h];
        end
      end
    endfunction

    // Each cycle out of reset, at its edge
    function void error_cycle();
      int h = cycle % ERROR_RING;
      if (error_first == OPEN)
        error_first = cycle;
      error_before[h] = error_value();
      error_edge[h] = cycle;
      error_apply(cycle, 0);
    endfunction

    // Edges from low to high have passed since the last core reset and are still kept
    function bit error_kept(int low, int high);
      if (error_first == OPEN || low < error_first || high > cycle || low > high || cycle - low >= ERROR_RING)
        return 0;
      return error_edge[low % ERROR_RING] == low;
    endfunction

    // Value that a read served at any edge from low to high returns; 0 when the edges disagree
    function bit error_read(int low, int high, output bit [10:0] value);
      value = 0;
      if (!error_kept(low, high))
        return 0;
      value = error_before[low % ERROR_RING];
      for (int e = low + 1; e <= high; e++)
        if (error_before[e % ERROR_RING] != value)
          return 0;
      count_error_reads++;
      if (low == high && low > error_first && (error_before[(low - 1) % ERROR_RING] != value || offence_at(low)))
        count_error_met++;
      return 1;
    endfunction

    // A clear served at an edge from low to high, placed once the transfer has ended. The edges
    // after it are replayed. A window that holds an offence has no single outcome, so it returns 0.
    function bit error_clear(int low, int high);
      int h = high % ERROR_RING;
      if (!error_kept(low, high))
        return 0;
      if (low != high)
        for (int e = low; e <= high; e++)
          if (offence_at(e))
            return 0;
      if (offence_at(high - 1) || offence_at(high) || offence_at(high + 1))
        count_error_met++;
      {error_lane, error_tile, error_overflow, error_load_tile} =
        {error_before[h][10:8], error_before[h][6:4], error_before[h][1:0]};
      error_apply(high, 1);
      for (int e = high + 1; e <= cycle; e++) begin
        error_before[e % ERROR_RING] = error_value();
        error_apply(e, 0);
      end
      count_error_clears++;
      return 1;
    endfunction

    function int max2(int a, int b);
      return (a > b) ? a : b;
    endfunction

    // The spine loads disp_ready high at the end of its first cycle out of reset, and the
    // tiles start epoch 0 in that same cycle
    function void ready_rose(int now);
      if (epoch_start == NEVER)
        epoch_start = now - 1;
    endfunction

    // Port cycle of an op selected in the first cycle of the death of the bin of a load
    // that was on its port at load_issue
    function int bin_death(int load_issue);
      int select = load_issue - SELECT_TO_PORT;
      int epoch = (select - epoch_start) / EPOCH_CYCLES;
      if (epoch_start == NEVER) begin
        fail("a load issued before the first disp_ready after reset");
        return NEVER;
      end
      return epoch_start + (epoch + 2) * EPOCH_CYCLES + SELECT_TO_PORT;
    endfunction

    function bit miss_between(int low, int high);
      for (int n = miss_count - 1; n >= 0 && n >= miss_count - HISTORY; n--) begin
        int m = miss_ring[n % HISTORY];
        if (m < low)
          return 0;
        if (m <= high)
          return 1;
      end
      return 0;
    endfunction

    function bit quiescent(int tag);
      int p = tag_producer[tag];
      if (tag_refs[tag] != 0)
        return 0;
      if (cycle < tag_last_wake[tag] + REUSE_CYCLES)
        return 0;
      if (p != NONE && op_missed[p] && op_fill_cycle[p] == NONE)
        return 0;
      return 1;
    endfunction

    function int open_ops();
      int total = 0;
      for (int i = 0; i < TILES; i++)
        total += tile_open[i].size();
      return total;
    endfunction

    function int find(bit [63:0] payload);
      if (payload_index.exists(payload))
        return payload_index[payload];
      return NONE;
    endfunction

    function int distance(int producer, int consumer);
      return (op_tile[producer] == op_tile[consumer]) ? LOCAL_CYCLES : REMOTE_CYCLES;
    endfunction

    function void begin_cycle(int now);
      cycle = now;
      batch_count = 0;
      for (int i = 0; i < TILES; i++)
        occupancy_ring[i][now % HISTORY] = spec_open[i];
    endfunction

    // Dispatch

    function void dispatch(int tile, int lane, bit [2:0] src_valid, bit [23:0] src_tag,
                           bit dst_valid, bit [7:0] dst_tag, bit load, bit [63:0] payload);
      int k;
      if (op_count >= MAX_OPS) begin
        fail("op table full");
        return;
      end
      k = op_count;
      op_count++;
      if (payload_index.exists(payload))
        fail($sformatf("bench reused payload %016h", payload));
      payload_index[payload] = k;
      op_tile[k] = tile;
      op_lane[k] = lane;
      op_dispatch[k] = cycle;
      op_src_valid[k] = src_valid;
      op_src_tag[k] = src_tag;
      op_dst_valid[k] = dst_valid;
      op_dst_tag[k] = dst_tag;
      op_payload[k] = payload;
      op_slot[k] = NONE;
      op_issues[k] = 0;
      op_first_issue[k] = NEVER;
      op_last_issue[k] = NEVER;
      op_last_spec[k] = 0;
      op_first_spec[k] = 0;
      op_final[k] = 0;
      op_final_cycle[k] = NEVER;
      op_origin[k] = NONE;
      op_origin_any[k] = NONE;
      op_missed[k] = 0;
      op_miss_cycle[k] = NEVER;
      op_fill_cycle[k] = NONE;
      op_dropped[k] = 0;
      op_consumers[k] = NONE;

      if (load && tile != 3 && tile != 7 && !allow_bad_load)
        fail($sformatf("load dispatched to tile %0d on lane %0d, only tiles 3 and 7 take loads", tile, lane));
      if (load && tile != 3 && tile != 7)
        offence(tile, lane);
      op_load[k] = load && (tile == 3 || tile == 7);

      // Check the reuse rule before the op takes its own references
      if (dst_valid && !quiescent(dst_tag))
        fail($sformatf("bench broke the register reuse rule: tag %0d (refs %0d, last wakeup %0d) reused by %s",
                       dst_tag, tag_refs[dst_tag], tag_last_wake[dst_tag], describe(k)));

      for (int j = 0; j < 3; j++) begin
        op_producer[k][j] = NONE;
        if (src_valid[j]) begin
          int tag = src_tag[j*8 +: 8];
          int p = tag_producer[tag];
          op_producer[k][j] = p;
          tag_refs[tag]++;
          if (p != NONE) begin
            if (link_count >= MAX_LINKS)
              fail("consumer table full");
            else begin
              link_op[link_count] = k;
              link_next[link_count] = op_consumers[p];
              op_consumers[p] = link_count;
              link_count++;
            end
          end
        end
      end

      if (dst_valid) begin
        tag_producer[dst_tag] = k;
        tag_refs[dst_tag]++;
      end

      op_older_open[k] = 0;
      op_older_waiting[k] = 0;
      for (int n = 0; n < tile_open[tile].size(); n++) begin
        op_older_open[k]++;
        if (op_issues[tile_open[tile][n]] == 0)
          op_older_waiting[k]++;
      end
      tile_open[tile].push_back(k);
      if (tile_open[tile].size() > open_peak[tile])
        open_peak[tile] = tile_open[tile].size();
    endfunction

    // Issue, first pass: identify the op and record the issue

    function void issue(int tile, bit replay, bit spec, bit load, bit [5:0] slot,
                        bit [2:0] src_valid, bit [23:0] src_tag, bit dst_valid, bit [7:0] dst_tag,
                        bit [63:0] payload);
      int k;
      count_issue++;
      if (!payload_index.exists(payload)) begin
        fail($sformatf("port %0d issued an unknown op (payload %016h slot %0d dst %0d)", tile, payload, slot, dst_tag));
        return;
      end
      k = payload_index[payload];

      // Compare the fields with the dispatched op
      if (op_tile[k] != tile)
        fail($sformatf("%s issued on port %0d", describe(k), tile));
      if (op_src_valid[k] != src_valid)
        fail($sformatf("%s issued with src_valid %b, dispatched %b", describe(k), src_valid, op_src_valid[k]));
      for (int j = 0; j < 3; j++)
        if (op_src_valid[k][j] && op_src_tag[k][j*8 +: 8] != src_tag[j*8 +: 8])
          fail($sformatf("%s issued source %0d tag %0d, dispatched %0d", describe(k), j, src_tag[j*8 +: 8], op_src_tag[k][j*8 +: 8]));
      if (op_dst_valid[k] != dst_valid || (dst_valid && op_dst_tag[k] != dst_tag))
        fail($sformatf("%s issued destination %b/%0d, dispatched %b/%0d", describe(k), dst_valid, dst_tag, op_dst_valid[k], op_dst_tag[k]));
      if (op_load[k] != load)
        fail($sformatf("%s issued with iss_load %b, expected %b", describe(k), load, op_load[k]));
      if (load && spec)
        fail($sformatf("load %s issued speculatively", describe(k)));

      // Exactly-once final issue, replay marking and slot
      if (op_final[k]) begin
        fail($sformatf("%s issued again at %0d after it was final at %0d", describe(k), cycle, op_final_cycle[k]));
        return;
      end
      if (op_issues[k] == 0) begin
        if (replay)
          fail($sformatf("%s marked iss_replay on its first issue", describe(k)));
        if (slot_op[tile][slot] != NONE)
          fail($sformatf("%s issued with slot %0d, still held by %s", describe(k), slot, describe(slot_op[tile][slot])));
        slot_op[tile][slot] = k;
        op_slot[k] = slot;
        op_first_issue[k] = cycle;
        op_first_spec[k] = spec;
      end else begin
        count_replay++;
        if (!replay)
          fail($sformatf("%s issued again at %0d without iss_replay (last issue %0d)", describe(k), cycle, op_last_issue[k]));
        if (slot != op_slot[k])
          fail($sformatf("%s replayed with slot %0d, first issued with %0d", describe(k), slot, op_slot[k]));
        if (!miss_between(op_last_issue[k] - 6, cycle - 7))
          fail($sformatf("%s replayed at %0d with no miss that could squash its issue at %0d", describe(k), cycle, op_last_issue[k]));
      end

      if (spec) begin
        count_spec++;
        if (!op_last_spec[k]) begin
          spec_open[tile]++;
          if (spec_open[tile] > spec_peak[tile])
            spec_peak[tile] = spec_open[tile];
        end
        if (op_issues[k] == 0 && occupancy_ring[tile][cycle % HISTORY] >= SHADOW_DEPTH)
          fail($sformatf("%s issued speculatively while tile %0d had %0d unreleased speculative ops",
                         describe(k), tile, occupancy_ring[tile][cycle % HISTORY]));
      end else if (op_last_spec[k])
        spec_open[tile]--;

      op_issues[k]++;
      op_last_issue[k] = cycle;
      op_last_spec[k] = spec;
      if (dst_valid)
        tag_last_wake[dst_tag] = max2(tag_last_wake[dst_tag], cycle);

      if (load) begin
        int pipe = (tile == 7) ? 1 : 0;
        load_at_port[pipe][cycle % 8] = k;
        load_at_cycle[pipe][cycle % 8] = cycle;
      end

      issue_ring_op[tile][issue_ring_count[tile] % HISTORY] = k;
      issue_ring_cycle[tile][issue_ring_count[tile] % HISTORY] = cycle;
      issue_ring_count[tile]++;

      batch_op[batch_count] = k;
      batch_count++;
    endfunction

    // Issue, second pass: dependence checks once every port of the cycle is recorded

    function void check_batch();
      for (int b = 0; b < batch_count; b++)
        check_issue(batch_op[b]);
      for (int b = 0; b < batch_count; b++)
        if (!op_last_spec[batch_op[b]] && !op_final[batch_op[b]])
          finalize(batch_op[b]);
    endfunction

    function void check_issue(int k);
      int origin = NONE;
      int origin_any = NONE;
      int tile = op_tile[k];
      bit bypass_spec = 0;

      // Producers must have issued first, and a missed load must have filled
      for (int j = 0; j < 3; j++) begin
        int p = op_producer[k][j];
        if (p == NONE || !op_src_valid[k][j])
          continue;
        if (op_issues[p] == 0)
          fail($sformatf("%s issued at %0d before its producer %s", describe(k), cycle, describe(p)));
        else if (cycle < op_last_issue[p] + distance(p, k))
          fail($sformatf("%s issued at %0d, %0d cycles after producer %s (minimum %0d)",
                         describe(k), cycle, cycle - op_last_issue[p], describe(p), distance(p, k)));
        if (op_missed[p] && cycle >= op_miss_cycle[p] + 7 && (op_fill_cycle[p] == NONE || cycle <= op_fill_cycle[p]))
          fail($sformatf("%s issued at %0d while its source load %s had missed at %0d and not filled",
                         describe(k), cycle, describe(p), op_miss_cycle[p]));

        // Latest load whose bin may still mark this op. A fill clears the mask three
        // cycles after it is driven, so its effect is uncertain for a few cycles.
        if (op_load[p]) begin
          if (!(op_missed[p] && op_fill_cycle[p] != NONE && cycle >= op_fill_cycle[p] + 6))
            origin = max2(origin, op_last_issue[p]);
          if (!(op_missed[p] && op_fill_cycle[p] != NONE && cycle > op_fill_cycle[p] + 8))
            origin_any = max2(origin_any, op_last_issue[p]);
        end else if (op_last_spec[p]) begin
          if (op_origin[p] != NONE)
            origin = max2(origin, op_origin[p]);
          if (op_origin_any[p] != NONE)
            origin_any = max2(origin_any, op_origin_any[p]);
        end

        // A speculative op of this tile selected in the previous cycle passes its speculation on
        // through the bypass, even when its bin died in the cycle it was selected
        if (op_tile[p] == tile && op_last_spec[p] && op_last_issue[p] == cycle - LOCAL_CYCLES)
          bypass_spec = 1;
      end
      op_origin[k] = origin;
      op_origin_any[k] = origin_any;

      // Heads read the speculative bits as they stood before the bin clear of their cycle
      if ((!op_last_spec[k] || op_load[k]) && origin != NONE && cycle <= bin_death(origin))
        fail($sformatf("%s issued %s at %0d while a source still carried the bin of the load issued at %0d (bin dead from %0d)",
                       describe(k), op_load[k] ? string'("as a load") : string'("non-speculatively"), cycle, origin,
                       bin_death(origin)));
      if (op_load[k] && bypass_spec)
        fail($sformatf("%s issued as a load at %0d on the bypass of a speculative op;%s",
                       describe(k), cycle, producers_text(k)));
      if (op_last_spec[k] && !bypass_spec && (origin_any == NONE || cycle > bin_death(origin_any)))
        fail($sformatf("%s issued with iss_spec at %0d but no source depends on a live load (latest %0d, bin dead from %0d) or bypasses a speculative op;%s",
                       describe(k), cycle, origin_any, (origin_any == NONE) ? NEVER : bin_death(origin_any),
                       producers_text(k)));

      // A producer that issues again invalidates consumers that are already final
      for (int l = op_consumers[k]; l != NONE; l = link_next[l]) begin
        int c = link_op[l];
        if (op_final[c] && !op_dropped[c])
          fail($sformatf("%s issued again at %0d after its consumer %s was final at %0d",
                         describe(k), cycle, describe(c), op_final_cycle[c]));
      end

      if (op_issues[k] == 1)
        check_latency(k);
    endfunction

    // Latency bounds where their conditions hold
    function void check_latency(int k);
      int tile = op_tile[k];
      int d = op_dispatch[k];
      int source_ready = NEVER;
      int expected;
      bit remote_term = 0;
      bit exempt = 0;
      bit maybe_spec;

      if (!exact_enable)
        return;

      for (int j = 0; j < 3; j++) begin
        int p = op_producer[k][j];
        int term;
        if (p == NONE || !op_src_valid[k][j])
          continue;
        if (op_missed[p] || op_issues[p] == 0 || op_last_issue[p] >= cycle)
          exempt = 1;
        term = op_last_issue[p] + distance(p, k);
        if (term > source_ready) begin
          source_ready = term;
          remote_term = (op_tile[p] != tile);
        end
      end
      expected = max2(d + DISPATCH_CYCLES, source_ready);

      // Crossbar must have had a W0 credit and a slot for it at once
      if (op_older_waiting[k] > WINDOW_DEPTH - 2 || op_older_open[k] > SLOTS - 16)
        exempt = 1;

      // No older op may compete at select or wait to replay
      for (int n = 0; n < tile_open[tile].size(); n++) begin
        int o = tile_open[tile][n];
        bit producer = 0;
        if (o >= k)
          break;
        for (int j = 0; j < 3; j++)
          if (op_producer[k][j] == o && op_src_valid[k][j])
            producer = 1;
        if (producer)
          continue;
        if (op_issues[o] == 0 || op_last_issue[o] > expected - 1)
          exempt = 1;
        else if (op_last_spec[o] && miss_between(op_last_issue[o] - 6, cycle))
          exempt = 1;
      end
      for (int n = issue_ring_count[tile] - 1; n >= 0 && n >= issue_ring_count[tile] - HISTORY; n--) begin
        int h = n % HISTORY;
        if (issue_ring_cycle[tile][h] < expected)
          break;
        if (issue_ring_op[tile][h] < k && issue_ring_cycle[tile][h] < cycle)
          exempt = 1;
      end

      // Misses cut bypasses, drop wakeups and start replays
      if (miss_between(expected - 16, cycle))
        exempt = 1;

      // Loads wait for confirmation; speculative ops wait for shadow room
      // A load held by the load rule is selected at the latest in the cycle after the first
      // cycle of the bin's death, or two cycles after a speculative producer of its tile
      maybe_spec = op_last_spec[k] || (op_origin_any[k] != NONE && cycle <= bin_death(op_origin_any[k]) + 1);
      for (int j = 0; j < 3; j++) begin
        int p = op_producer[k][j];
        if (p != NONE && op_src_valid[k][j] && op_tile[p] == tile && op_last_spec[p] &&
            op_last_issue[p] >= cycle - 2 * LOCAL_CYCLES)
          maybe_spec = 1;
      end
      if (op_load[k] && maybe_spec)
        exempt = 1;
      if (maybe_spec)
        for (int c = expected - 4; c <= cycle; c++)
          if (c >= 0 && cycle - c < HISTORY && occupancy_ring[tile][c % HISTORY] >= SHADOW_DEPTH - 1)
            exempt = 1;

      if (exempt) begin
        count_exempt++;
        return;
      end

      if (source_ready > d + DISPATCH_CYCLES) begin
        if (remote_term)
          count_exact_remote++;
        else
          count_exact_local++;
        if (cycle != expected)
          fail($sformatf("%s issued at %0d, expected exactly %0d (%s producer, waiting at a head);%s; older:%s",
                         describe(k), cycle, expected, remote_term ? "4 cycles after a remote" : "1 cycle after a local",
                         producers_text(k), older_text(k)));
      end else begin
        count_bound_dispatch++;
        if (cycle > d + DISPATCH_CYCLES)
          fail($sformatf("%s issued at %0d, %0d cycles after dispatch with ready sources and a free tile (at most 8);%s; older:%s",
                         describe(k), cycle, cycle - d, producers_text(k), older_text(k)));
      end
    endfunction

    // An op becomes final

    function void finalize(int k);
      int tile = op_tile[k];
      op_final[k] = 1;
      op_final_cycle[k] = cycle;
      if (op_slot[k] != NONE && slot_op[tile][op_slot[k]] == k)
        slot_op[tile][op_slot[k]] = NONE;
      if (op_last_spec[k])
        spec_open[tile]--;
      for (int n = 0; n < tile_open[tile].size(); n++)
        if (tile_open[tile][n] == k) begin
          tile_open[tile].delete(n);
          break;
        end
      for (int j = 0; j < 3; j++)
        if (op_src_valid[k][j])
          tag_refs[op_src_tag[k][j*8 +: 8]]--;
      if (op_dst_valid[k])
        tag_refs[op_dst_tag[k]]--;

      for (int j = 0; j < 3; j++) begin
        int p = op_producer[k][j];
        if (p == NONE || !op_src_valid[k][j])
          continue;
        if (op_missed[p] && (op_fill_cycle[p] == NONE || op_last_issue[k] <= op_fill_cycle[p]))
          fail($sformatf("%s final with its last issue at %0d, but its source load %s missed and %s",
                         describe(k), op_last_issue[k], describe(p),
                         (op_fill_cycle[p] == NONE) ? "has not filled" : $sformatf("filled at %0d", op_fill_cycle[p])));
        else if (op_issues[p] == 0)
          fail($sformatf("%s final before its producer %s issued", describe(k), describe(p)));
        else if (op_last_issue[k] < op_last_issue[p] + distance(p, k))
          fail($sformatf("%s final with its last issue at %0d, but producer %s last issued at %0d",
                         describe(k), op_last_issue[k], describe(p), op_last_issue[p]));
      end
    endfunction

    function void release_slot(int tile, int slot);
      int k = slot_op[tile][slot];
      count_release++;
      if (k == NONE) begin
        fail($sformatf("rel_valid on port %0d for slot %0d, which names no issued op", tile, slot));
        return;
      end
      if (!op_last_spec[k]) begin
        fail($sformatf("release of %s, whose last issue was not speculative", describe(k)));
        return;
      end
      if (op_last_issue[k] >= cycle)
        fail($sformatf("release of %s at %0d, not after its last issue at %0d", describe(k), cycle, op_last_issue[k]));
      if (op_origin[k] != NONE && cycle < bin_death(op_origin[k]))
        fail($sformatf("release of %s at %0d while the bin of the load issued at %0d was live until %0d",
                       describe(k), cycle, op_origin[k], bin_death(op_origin[k])));
      finalize(k);
    endfunction

    // Load pipes, as the bench drives them

    function void miss(int pipe, int tag);
      int h = (cycle - LOAD_MISS_CYCLES) % 8;
      int k = load_at_port[pipe][h];
      if (k == NONE || load_at_cycle[pipe][h] != cycle - LOAD_MISS_CYCLES || op_dst_tag[k] != tag) begin
        fail($sformatf("bench reported a miss on pipe %0d for tag %0d with no such load 4 cycles earlier", pipe, tag));
        return;
      end
      op_missed[k] = 1;
      op_miss_cycle[k] = cycle;
      op_fill_cycle[k] = NONE;
      miss_ring[miss_count % HISTORY] = cycle;
      miss_count++;
    endfunction

    function void fill(int pipe, int tag);
      int k = tag_producer[tag];
      if (k == NONE || !op_load[k] || !op_missed[k] || op_fill_cycle[k] != NONE || op_miss_cycle[k] >= cycle) begin
        fail($sformatf("bench filled tag %0d on pipe %0d with no missed load waiting for it", tag, pipe));
        return;
      end
      op_fill_cycle[k] = cycle;
      tag_last_wake[tag] = max2(tag_last_wake[tag], cycle);
      for (int l = op_consumers[k]; l != NONE; l = link_next[l]) begin
        int c = link_op[l];
        if (op_final[c] && !op_dropped[c])
          fail($sformatf("%s was final at %0d before the fill of its missed source %s",
                         describe(c), op_final_cycle[c], describe(k)));
      end
    endfunction

    // Queries for the bench

    function int issue_count(int k);
      return (k == NONE) ? 0 : op_issues[k];
    endfunction

    function int first_issue(int k);
      return (k == NONE) ? NEVER : op_first_issue[k];
    endfunction

    function int last_issue(int k);
      return (k == NONE) ? NEVER : op_last_issue[k];
    endfunction

    function bit is_final(int k);
      return (k == NONE) ? 0 : op_final[k];
    endfunction

    function int final_cycle(int k);
      return (k == NONE || !op_final[k]) ? NEVER : op_final_cycle[k];
    endfunction

    function bit first_spec(int k);
      return (k == NONE) ? 0 : op_first_spec[k];
    endfunction

    // Ops of a tile dispatched and not yet issued
    function int waiting(int tile);
      int total = 0;
      for (int n = 0; n < tile_open[tile].size(); n++)
        if (op_issues[tile_open[tile][n]] == 0)
          total++;
      return total;
    endfunction

    function void report_open(int limit);
      int shown = 0;
      for (int i = 0; i < TILES; i++)
        for (int n = 0; n < tile_open[i].size(); n++) begin
          int k = tile_open[i][n];
          if (shown < limit)
            $display("  open: %s issues %0d last %0d spec %0d src %b/%0d,%0d,%0d",
                     describe(k), op_issues[k], op_last_issue[k], op_last_spec[k], op_src_valid[k],
                     op_src_tag[k][7:0], op_src_tag[k][15:8], op_src_tag[k][23:16]);
          shown++;
        end
    endfunction

  endclass

endpackage
