// Baroque-IQ testbench

`timescale 1ns/1ps

package iq_stimulus;

  import iq_reference::*;

  localparam int CONST_FIRST = 252;

  // Staged dispatch group. Lane packing lives in a class so that the simulator keeps it
  // as one routine instead of copying it into every task that sends a group.
  class dispatch_group;

    bit       valid [8];
    int       tile  [8];
    bit [2:0] src_valid [8];
    int       src   [8][3];
    bit       dst_valid [8];
    int       dst   [8];
    bit       load  [8];
    int       serial [8];
    int       next;
    bit [31:0] salt;
    bit [63:0] stuck_mask = '0;
    bit [63:0] stuck_bits = '0;

    logic [7:0]   disp_valid;
    logic [23:0]  disp_tile;
    logic [23:0]  disp_src_valid;
    logic [191:0] disp_src_tag;
    logic [7:0]   disp_dst_valid;
    logic [63:0]  disp_dst_tag;
    logic [7:0]   disp_load;
    logic [511:0] disp_payload;

    function new();
      clear();
    endfunction

    // Payloads carry the bench serial in the low half. A payload bit that a faulty SRAM holds
    // stuck is given its stuck value in every op, so that traffic through that SRAM stays exact.
    function bit [63:0] payload_of(int number);
      bit [31:0] upper = (number * 32'h9E37_79B1) ^ salt;
      return ({upper, number[31:0]} & ~stuck_mask) | stuck_bits;
    endfunction

    function bit empty();
      for (int i = 0; i < 8; i++)
        if (valid[i])
          return 0;
      return 1;
    endfunction

    function void clear();
      for (int i = 0; i < 8; i++)
        valid[i] = 0;
      next = 0;
    endfunction

    function void stage(int lane, int op_tile, bit op_load, int src0, int src1, int src2,
                        bit has_dst, int dst_tag, int op_serial);
      valid[lane] = 1;
      tile[lane] = op_tile;
      load[lane] = op_load;
      src[lane][0] = src0;
      src[lane][1] = src1;
      src[lane][2] = src2;
      src_valid[lane] = {src2 >= 0, src1 >= 0, src0 >= 0};
      dst_valid[lane] = has_dst;
      dst[lane] = dst_tag;
      serial[lane] = op_serial;
    endfunction

    // Fill unused fields with noise so that the design must ignore them
    function void pack();
      for (int i = 0; i < 8; i++) begin
        disp_valid[i] = valid[i];
        disp_tile[3*i +: 3] = valid[i] ? tile[i][2:0] : 3'($urandom_range(7));
        disp_load[i] = valid[i] && load[i];
        disp_dst_valid[i] = valid[i] && dst_valid[i];
        disp_dst_tag[8*i +: 8] = dst_valid[i] ? dst[i][7:0] : 8'($urandom_range(255));
        disp_payload[64*i +: 64] = valid[i] ? payload_of(serial[i]) : {$urandom, $urandom};
        for (int j = 0; j < 3; j++) begin
          disp_src_valid[3*i + j] = valid[i] && src_valid[i][j];
          disp_src_tag[(3*i + j)*8 +: 8] = src_valid[i][j] ? src[i][j][7:0] : 8'($urandom_range(255));
        end
      end
    endfunction

  endclass

  // Rename: tags, their producers and the live set
  class rename_table;

    iq_reference::scoreboard model;
    bit tag_live [256];
    int tag_tile [256];
    int live_list [$];
    int live_limit = 48;
    int alloc_pointer = 0;

    function new(iq_reference::scoreboard reference);
      model = reference;
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < 256; t++) begin
        tag_live[t] = 0;
        tag_tile[t] = -1;
      end
      live_list.delete();
    endfunction

    function int const_tag(int n);
      return CONST_FIRST + (n % 4);
    endfunction

    function int try_alloc();
      for (int n = 0; n < CONST_FIRST; n++) begin
        int t = (alloc_pointer + n) % CONST_FIRST;
        if (!tag_live[t] && model.quiescent(t)) begin
          alloc_pointer = (t + 1) % CONST_FIRST;
          return t;
        end
      end
      return -1;
    endfunction

    function void take(int tag, int tile);
      tag_live[tag] = 1;
      tag_tile[tag] = tile;
      live_list.push_back(tag);
      while (live_list.size() > live_limit) begin
        int old = live_list.pop_front();
        tag_live[old] = 0;
      end
    endfunction

    // A recent live tag, produced in another tile when asked
    function int pick_source(int tile, bit remote_only, int window);
      int size = live_list.size();
      if (size == 0)
        return const_tag($urandom_range(3));
      for (int attempt = 0; attempt < 8; attempt++) begin
        int span = (window < size) ? window : size;
        int t = live_list[size - 1 - $urandom_range(span - 1)];
        if (!remote_only || tag_tile[t] != tile)
          return t;
      end
      return const_tag($urandom_range(3));
    endfunction

  endclass

endpackage

module baroque_iq_tb;

  import iq_reference::*;
  import iq_stimulus::*;

  localparam int SCHEDULE = 4096;
  localparam int NEVER_CYCLE = -1000000;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_MBIST_CONTROL = 12'h008;
  localparam bit [11:0] ADDR_MBIST_RESULT = 12'h00C;
  localparam bit [11:0] ADDR_ERROR_STATUS = 12'h010;
  localparam bit [11:0] ADDR_DISPATCH_THROTTLE = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h1B0A_0002;

  // Clocks and resets
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Test mode, held in functional mode but for one MBIST sequence
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // Dispatch port
  logic [7:0]   disp_valid = '0;
  logic [23:0]  disp_tile = '0;
  logic [23:0]  disp_src_valid = '0;
  logic [191:0] disp_src_tag = '0;
  logic [7:0]   disp_dst_valid = '0;
  logic [63:0]  disp_dst_tag = '0;
  logic [7:0]   disp_load = '0;
  logic [511:0] disp_payload = '0;
  wire          disp_ready;

  // Issue port
  wire [7:0]   iss_valid;
  wire [7:0]   iss_replay;
  wire [7:0]   iss_spec;
  wire [47:0]  iss_slot;
  wire [7:0]   iss_load;
  wire [23:0]  iss_src_valid;
  wire [191:0] iss_src_tag;
  wire [7:0]   iss_dst_valid;
  wire [63:0]  iss_dst_tag;
  wire [511:0] iss_payload;
  wire [7:0]   rel_valid;
  wire [47:0]  rel_slot;

  // Load pipes
  logic [1:0]  lp_miss_valid = '0;
  logic [15:0] lp_miss_tag = '0;
  logic [1:0]  lp_fill_valid = '0;
  logic [15:0] lp_fill_tag = '0;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  baroque_iq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_clk       (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_tile      (disp_tile),
    .disp_src_valid (disp_src_valid),
    .disp_src_tag   (disp_src_tag),
    .disp_dst_valid (disp_dst_valid),
    .disp_dst_tag   (disp_dst_tag),
    .disp_load      (disp_load),
    .disp_payload   (disp_payload),
    .iss_valid      (iss_valid),
    .iss_replay     (iss_replay),
    .iss_spec       (iss_spec),
    .iss_slot       (iss_slot),
    .iss_load       (iss_load),
    .iss_src_valid  (iss_src_valid),
    .iss_src_tag    (iss_src_tag),
    .iss_dst_valid  (iss_dst_valid),
    .iss_dst_tag    (iss_dst_tag),
    .iss_payload    (iss_payload),
    .rel_valid      (rel_valid),
    .rel_slot       (rel_slot),
    .lp_miss_valid  (lp_miss_valid),
    .lp_miss_tag    (lp_miss_tag),
    .lp_fill_valid  (lp_fill_valid),
    .lp_fill_tag    (lp_fill_tag),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  scoreboard model = new();
  dispatch_group group = new();
  rename_table rename = new(model);

  string test_name = "workload";
  int run_test = -1;
  int seed = 1;
  int max_cycles = 40000;
  int run_salt;

  event cycle_done;
  int cycle = 0;
  bit reset_acted = 0;
  int reset_low_cycles = 0;
  bit group_accepted = 0;
  int ready_low_cycles = 0;
  bit ready_high = 0;
  int ready_fall_cycle = NEVER_CYCLE;
  int ready_rise_cycle = NEVER_CYCLE;
  int accept_cycle = NEVER_CYCLE;
  int core_rise_cycle = NEVER_CYCLE;
  int apb_rise_cycle = NEVER_CYCLE;
  bit apb_reset_seen = 1;

  // Bench failures outside the model
  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic bit [63:0] payload_of(int serial);
    return group.payload_of(serial);
  endfunction

  function automatic int index_of(int serial);
    return model.find(payload_of(serial));
  endfunction

  // Load pipe schedule
  bit       miss_at_valid [2][SCHEDULE];
  bit [7:0] miss_at_tag   [2][SCHEDULE];
  bit       fill_at_valid [2][SCHEDULE];
  bit [7:0] fill_at_tag   [2][SCHEDULE];
  int       fills_waiting = 0;

  int  miss_plan [int];
  int  manual_pipe [int];
  int  manual_tag [int];
  int  manual_miss_cycle [int];
  int  random_miss_percent = 0;
  int  random_fill_max = 30;
  int  load_issues = 0;
  int  load_misses = 0;

  localparam int PLAN_HIT = -1;
  localparam int PLAN_MANUAL = 0;

  function automatic void clear_schedule();
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < SCHEDULE; c++) begin
        miss_at_valid[p][c] = 0;
        fill_at_valid[p][c] = 0;
      end
    fills_waiting = 0;
    manual_pipe.delete();
    manual_tag.delete();
    manual_miss_cycle.delete();
  endfunction

  function automatic void schedule_fill(int pipe, int tag, int at);
    while (fill_at_valid[pipe][at % SCHEDULE])
      at++;
    fill_at_valid[pipe][at % SCHEDULE] = 1;
    fill_at_tag[pipe][at % SCHEDULE] = tag[7:0];
    fills_waiting++;
  endfunction

  // Miss or hit for each load the moment it leaves on its port
  function automatic void decide_load(int port, int serial, int tag);
    int pipe = (port == 7) ? 1 : 0;
    int plan;
    int at = cycle + LOAD_MISS_CYCLES;
    load_issues++;
    if (miss_plan.exists(serial))
      plan = miss_plan[serial];
    else if ($urandom_range(99) < random_miss_percent)
      plan = 1 + $urandom_range(random_fill_max - 1);
    else
      plan = PLAN_HIT;
    if (plan == PLAN_HIT)
      return;
    load_misses++;
    miss_at_valid[pipe][at % SCHEDULE] = 1;
    miss_at_tag[pipe][at % SCHEDULE] = tag[7:0];
    if (plan == PLAN_MANUAL) begin
      manual_pipe[serial] = pipe;
      manual_tag[serial] = tag;
      manual_miss_cycle[serial] = at;
      fills_waiting++;
    end else
      schedule_fill(pipe, tag, at + plan);
  endfunction

  // Fill a load that was held for a manual fill, no earlier than one cycle after its miss
  function automatic bit fill_manual(int serial, int at);
    if (!manual_pipe.exists(serial))
      return 0;
    if (at <= manual_miss_cycle[serial])
      at = manual_miss_cycle[serial] + 1;
    fills_waiting--;
    schedule_fill(manual_pipe[serial], manual_tag[serial], at);
    manual_pipe.delete(serial);
    return 1;
  endfunction

  // Workload statistics
  bit stats_on = 0;
  longint stat_issues = 0;
  int stat_first = NEVER_CYCLE;
  int stat_last = NEVER_CYCLE;
  bit cascade_on = 0;
  int run_length = 0;
  longint run_latency = 0;
  longint run_ops = 0;
  int run_overtakes [8];
  int run_passed_depth [8];
  int run_passed_double [8];
  int best_length = 0;
  longint best_latency = 0;
  longint best_ops = 0;
  int best_overtakes [8];
  int best_passed_depth [8];
  int best_passed_double [8];
  real run_start_ns;
  real best_start_ns;

  // Younger ops of its tile that issued before each waiting op
  int passed_by [int];

  function automatic void close_run();
    if (run_length > best_length) begin
      best_start_ns = run_start_ns;
      best_length = run_length;
      best_latency = run_latency;
      best_ops = run_ops;
      best_overtakes = run_overtakes;
      best_passed_depth = run_passed_depth;
      best_passed_double = run_passed_double;
    end
    run_length = 0;
    run_latency = 0;
    run_ops = 0;
    for (int i = 0; i < 8; i++) begin
      run_overtakes[i] = 0;
      run_passed_depth[i] = 0;
      run_passed_double[i] = 0;
    end
  endfunction

  // Count the passes made by an op at its first issue, and those it suffered
  function automatic void count_passes(int k, bit in_run);
    int tile = model.op_tile[k];
    int passes = passed_by.exists(k) ? passed_by[k] : 0;
    bit overtakes = 0;
    for (int n = 0; n < model.tile_open[tile].size(); n++) begin
      int older = model.tile_open[tile][n];
      if (older < k && model.op_issues[older] == 0) begin
        overtakes = 1;
        if (passed_by.exists(older))
          passed_by[older]++;
        else
          passed_by[older] = 1;
      end
    end
    passed_by.delete(k);
    if (!in_run)
      return;
    run_latency += cycle - model.op_dispatch[k];
    run_ops++;
    if (overtakes)
      run_overtakes[tile]++;
    if (passes > WINDOW_DEPTH)
      run_passed_depth[tile]++;
    if (passes > 2 * WINDOW_DEPTH)
      run_passed_double[tile]++;
  endfunction

  // Cycle monitor
  int watched;
  int h;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (reset_low_cycles == 0 && reset_acted) begin
        $display("[%0d] core reset asserted, %0d ops in flight are dropped", cycle, model.open_ops());
        model.flush();
        clear_schedule();
        reset_generator();
      end
      reset_low_cycles++;
      if (reset_low_cycles >= 8) begin
        if (!reset_acted) begin
          model.flush();
          clear_schedule();
        end
        reset_acted = 1;
        if (disp_ready !== 1'b0 || iss_valid !== 8'h00 || rel_valid !== 8'h00)
          fail($sformatf("core in reset but disp_ready %b iss_valid %b rel_valid %b", disp_ready, iss_valid, rel_valid));
      end
      group_accepted = 0;
    end else if (reset_acted) begin
      if (reset_low_cycles != 0)
        core_rise_cycle = cycle;
      reset_low_cycles = 0;
      model.begin_cycle(cycle);
      model.error_cycle();

      if ($isunknown(disp_ready) || $isunknown(iss_valid) || $isunknown(rel_valid))
        fail($sformatf("unknown control output: disp_ready %b iss_valid %b rel_valid %b", disp_ready, iss_valid, rel_valid));

      // Dispatch
      group_accepted = (disp_valid != 8'h00) && (disp_ready === 1'b1);
      if (group_accepted)
        accept_cycle = cycle;
      if (disp_ready !== 1'b1) begin
        if (ready_high)
          ready_fall_cycle = cycle;
        ready_low_cycles++;
      end else begin
        if (!ready_high)
          ready_rise_cycle = cycle;
        model.ready_rose(cycle);
      end
      ready_high = (disp_ready === 1'b1);
      model.throttle_cycle(disp_ready === 1'b1, group_accepted);
      if (group_accepted)
        for (int i = 0; i < 8; i++)
          if (disp_valid[i])
            model.dispatch(disp_tile[3*i +: 3], i, disp_src_valid[3*i +: 3], disp_src_tag[24*i +: 24],
                           disp_dst_valid[i], disp_dst_tag[8*i +: 8], disp_load[i], disp_payload[64*i +: 64]);

      // Issue
      for (int i = 0; i < 8; i++)
        if (iss_valid[i] === 1'b1) begin
          if ($isunknown({iss_replay[i], iss_spec[i], iss_load[i], iss_slot[6*i +: 6], iss_src_valid[3*i +: 3],
                          iss_dst_valid[i], iss_dst_tag[8*i +: 8], iss_payload[64*i +: 64]}))
            fail($sformatf("unknown field on issue port %0d", i));
          model.issue(i, iss_replay[i], iss_spec[i], iss_load[i], iss_slot[6*i +: 6], iss_src_valid[3*i +: 3],
                      iss_src_tag[24*i +: 24], iss_dst_valid[i], iss_dst_tag[8*i +: 8], iss_payload[64*i +: 64]);
        end
      model.check_batch();
      for (int i = 0; i < 8; i++)
        if (iss_valid[i] === 1'b1 && iss_load[i] === 1'b1) begin
          if (i != 3 && i != 7)
            fail($sformatf("load issued on port %0d, which feeds no load pipe", i));
          else if (iss_replay[i] !== 1'b1)
            decide_load(i, iss_payload[64*i +: 32], iss_dst_tag[8*i +: 8]);
        end

      // Release
      for (int i = 0; i < 8; i++)
        if (rel_valid[i] === 1'b1) begin
          if ($isunknown(rel_slot[6*i +: 6]))
            fail($sformatf("unknown rel_slot on port %0d", i));
          model.release_slot(i, rel_slot[6*i +: 6]);
        end

      // Load pipes as driven in this cycle
      for (int p = 0; p < 2; p++) begin
        if (lp_miss_valid[p])
          model.miss(p, lp_miss_tag[8*p +: 8]);
        if (lp_fill_valid[p])
          model.fill(p, lp_fill_tag[8*p +: 8]);
      end

      // Sustained issue and the cascade window
      if (stats_on) begin
        stat_issues += $countones(iss_valid);
        if (iss_valid != 8'h00) begin
          if (stat_first == NEVER_CYCLE)
            stat_first = cycle;
          stat_last = cycle;
        end
      end
      if (cascade_on) begin
        if (iss_valid == 8'hFF) begin
          if (run_length == 0)
            run_start_ns = $realtime - period_ns;
          run_length++;
        end else if (run_length != 0)
          close_run();
        for (int i = 0; i < 8; i++)
          if (iss_valid[i] === 1'b1) begin
            watched = model.find(iss_payload[64*i +: 64]);
            if (watched != NONE && model.op_issues[watched] == 1 && model.op_first_issue[watched] == cycle)
              count_passes(watched, iss_valid == 8'hFF);
          end
      end
    end

    // Kept here rather than in a process of its own, since another static process would move
    // the $urandom streams that the MBIST race figures were taken with
    if (presetn !== 1'b1)
      apb_reset_seen = 1;
    else if (apb_reset_seen) begin
      apb_reset_seen = 0;
      apb_rise_cycle = cycle;
    end

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
    if (model.errors >= 40) begin
      $display("BENCH FAIL too many errors, run stopped");
      finish_run();
    end

    // Next cycle's load pipe inputs
    cycle++;
    for (int p = 0; p < 2; p++) begin
      h = cycle % SCHEDULE;
      lp_miss_valid[p] <= miss_at_valid[p][h] && rst_n === 1'b1;
      lp_miss_tag[8*p +: 8] <= miss_at_tag[p][h];
      lp_fill_valid[p] <= fill_at_valid[p][h] && rst_n === 1'b1;
      lp_fill_tag[8*p +: 8] <= fill_at_tag[p][h];
      if (fill_at_valid[p][h])
        fills_waiting--;
      miss_at_valid[p][h] = 0;
      fill_at_valid[p][h] = 0;
    end
    -> cycle_done;
  end

  int next_serial = 1;

  function automatic void reset_generator();
    rename.reset();
  endfunction

  int alloc_stalls = 0;

  task automatic alloc_tag(input int tile, output int tag);
    tag = rename.try_alloc();
    while (tag < 0) begin
      alloc_stalls++;
      @(cycle_done);
      tag = rename.try_alloc();
    end
    rename.take(tag, tile);
  endtask

  function automatic int const_tag(int n);
    return rename.const_tag(n);
  endfunction

  function automatic int pick_source(int tile, bit remote_only, int window);
    return rename.pick_source(tile, remote_only, window);
  endfunction

  // Group staging
  function automatic bit stage_empty();
    return group.empty();
  endfunction

  // Stage one op on the next free lane; src of -1 leaves a source unused
  task automatic add_op(input int tile, input bit load, input int src0, input int src1, input int src2,
                        input bit has_dst, output int serial, output int dst);
    int lane;
    if (group.next >= 8)
      send_group();
    lane = group.next;
    group.next++;
    serial = next_serial;
    next_serial++;
    dst = -1;
    if (has_dst)
      alloc_tag(tile, dst);
    group.stage(lane, tile, load, src0, src1, src2, has_dst, dst, serial);
  endtask

  task automatic skip_lane();
    if (group.next < 8)
      group.next++;
  endtask

  int send_timeout = 6000;

  // Drive the staged group and hold it until it is accepted
  task automatic send_group();
    int waited = 0;
    group.pack();
    disp_tile <= group.disp_tile;
    disp_load <= group.disp_load;
    disp_dst_valid <= group.disp_dst_valid;
    disp_dst_tag <= group.disp_dst_tag;
    disp_payload <= group.disp_payload;
    disp_src_valid <= group.disp_src_valid;
    disp_src_tag <= group.disp_src_tag;
    disp_valid <= group.disp_valid;
    if (group.disp_valid != 8'h00) begin
      do begin
        @(cycle_done);
        waited++;
        if (waited > send_timeout) begin
          fail($sformatf("dispatch held for %0d cycles without disp_ready", waited));
          finish_run();
        end
      end while (!group_accepted);
    end else
      @(cycle_done);
    disp_valid <= '0;
    group.clear();
  endtask

  task automatic idle(input int cycles);
    if (!stage_empty())
      send_group();
    disp_valid <= '0;
    repeat (cycles) @(cycle_done);
  endtask

  // One random op on the next lane
  bit [7:0] avoid_tiles = '0;
  int bad_load_percent = 0;

  task automatic random_op(input int load_percent, input int dep_percent, input int window, output int serial);
    int tile = $urandom_range(7);
    bit load = (tile == 3 || tile == 7) && ($urandom_range(99) < load_percent);
    int src [3];
    int dst;
    while (avoid_tiles[tile]) begin
      tile = $urandom_range(7);
      load = (tile == 3 || tile == 7) && ($urandom_range(99) < load_percent);
    end
    if (bad_load_percent != 0 && tile != 3 && tile != 7)
      load = ($urandom_range(99) < bad_load_percent);
    for (int j = 0; j < 3; j++) begin
      int roll = $urandom_range(99);
      if (roll < dep_percent)
        src[j] = pick_source(tile, 0, window);
      else if (roll < dep_percent + 25)
        src[j] = const_tag($urandom_range(3));
      else
        src[j] = -1;
    end
    add_op(tile, load, src[0], src[1], src[2], load || ($urandom_range(99) < 85), serial, dst);
  endtask

  bit traffic_busy = 0;

  task automatic random_traffic(input int cycles, input int lane_percent, input int load_percent,
                                input int dep_percent);
    int serial;
    traffic_busy = 1;
    for (int c = 0; c < cycles; c++) begin
      for (int i = 0; i < 8; i++)
        if ($urandom_range(99) < lane_percent)
          random_op(load_percent, dep_percent, 24, serial);
        else
          skip_lane();
      send_group();
    end
    idle(1);
    traffic_busy = 0;
  endtask

  // Wait until every op is final and no fill is owed
  task automatic drain(input int limit);
    int waited = 0;
    idle(1);
    while ((model.open_ops() != 0 || fills_waiting != 0 || manual_pipe.size() != 0) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (model.open_ops() != 0 || fills_waiting != 0) begin
      fail($sformatf("drain: %0d ops not final and %0d fills owed after %0d cycles", model.open_ops(), fills_waiting, limit));
      model.report_open(12);
    end
    repeat (24) @(cycle_done);
    $display("[%0d] drained after %0d cycles", cycle, waited);
  endtask

  // Explicit expectation on an op's issue
  function automatic int issue_of(int serial);
    return model.first_issue(index_of(serial));
  endfunction

  function automatic void expect_issue(string what, int serial, int expected);
    int k = index_of(serial);
    int actual = model.first_issue(k);
    if (k == NONE)
      fail($sformatf("%s: op %0d was never dispatched", what, serial));
    else if (actual != expected)
      fail($sformatf("%s: op %0d issued at %0d, expected %0d", what, serial, actual, expected));
    else
      $display("[%0d] %s: op %0d issued at %0d as expected", cycle, what, serial, actual);
  endfunction

  // Directed sequences: op queries and exact timing
  function automatic int last_issue_of(int serial);
    return model.last_issue(index_of(serial));
  endfunction

  function automatic int issues_of(int serial);
    return model.issue_count(index_of(serial));
  endfunction

  function automatic int final_of(int serial);
    return model.final_cycle(index_of(serial));
  endfunction

  function automatic bit spec_of(int serial);
    return model.first_spec(index_of(serial));
  endfunction

  task automatic wait_cycle(input int target);
    while (cycle < target)
      @(cycle_done);
  endtask

  task automatic wait_issue(input string what, input int serial, input int limit);
    int waited = 0;
    while (issues_of(serial) == 0 && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (issues_of(serial) == 0)
      fail($sformatf("%s: op %0d not issued within %0d cycles", what, serial, limit));
  endtask

  // Send the staged group and check that it was taken in the planned cycle
  task automatic send_at(input string what, input int target);
    wait_cycle(target);
    send_group();
    if (accept_cycle != target)
      fail($sformatf("%s lost its timing: group planned for cycle %0d was taken at %0d", what, target, accept_cycle));
  endtask

  function automatic void expect_order(string what, int later, int earlier, int gap);
    if (later < earlier + gap)
      fail($sformatf("%s: cycle %0d, expected no earlier than %0d", what, later, earlier + gap));
  endfunction

  // Stage an op that writes a register chosen by the test
  task automatic add_op_to(input int tile, input bit load, input int src0, input int src1, input int src2,
                           input int dst, output int serial);
    int lane;
    if (group.next >= 8)
      send_group();
    lane = group.next;
    group.next++;
    serial = next_serial;
    next_serial++;
    group.stage(lane, tile, load, src0, src1, src2, 1'b1, dst, serial);
  endtask

  // APB master
  int apb_timeouts = 0;
  int apb_waits = 0;
  int apb_enable_cycle = NEVER_CYCLE;
  int apb_request_cycle = NEVER_CYCLE;
  event apb_enabled;

  // ERROR_STATUS against the model. With the handshake idle, a core register access raises its
  // request at the first pclk edge of its access phase, and the core samples the read or applies
  // the clear at the third clk edge after it: two synchroniser flops, then the acknowledge. Away
  // from resets and with the usual wait states the access is placed on that edge alone. Otherwise
  // any edge up to its end may have served it, and the test must keep offences out of that span.
  localparam int SERVE_EDGE = 2;
  localparam int SERVE_WAITS = 5;
  localparam int SETTLE_CYCLES = 40;

  function automatic void check_error_status(bit write, bit [31:0] wdata, bit [3:0] strb, bit [31:0] rdata,
                                             bit error, int waited, int resets);
    bit exact;
    int low;
    int high;
    bit [10:0] value;
    string what;

    if (error) begin
      if (!write && rdata != 32'h0)
        fail($sformatf("ERROR_STATUS read ended with PSLVERR and PRDATA %08h", rdata));
      return;
    end
    if (resets != model.error_resets) begin
      fail("ERROR_STATUS access completed across a core reset, which the model cannot place");
      return;
    end
    if (write && !(wdata[0] && strb[0]))
      return;

    exact = rst_n === 1'b1 && presetn === 1'b1 && waited == SERVE_WAITS
         && apb_request_cycle >= core_rise_cycle + SETTLE_CYCLES && apb_request_cycle >= apb_rise_cycle + SETTLE_CYCLES;
    low = apb_request_cycle + SERVE_EDGE;
    high = exact ? low : cycle - 1;
    what = (low == high) ? $sformatf("at edge %0d", low) : $sformatf("between edges %0d and %0d", low, high);
    if (write) begin
      if (!model.error_clear(low, high))
        fail($sformatf("ERROR_STATUS clear served %s, where an offence makes its outcome open", what));
    end else if (!model.error_read(low, high, value))
      fail($sformatf("ERROR_STATUS read served %s, where the value changes, read %08h", what, rdata));
    else if (rdata != 32'(value))
      fail($sformatf("ERROR_STATUS read served %s gave %08h, the model holds %08h", what, rdata, 32'(value)));
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                            output bit [31:0] rdata, output bit error);
    int waited = 0;
    int resets = model.error_resets;
    @(posedge pclk);
    if (write && addr == ADDR_DISPATCH_THROTTLE)
      model.throttle_write_begin(wdata, strb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    apb_pstrb <= write ? strb : 4'h0;
    apb_pprot <= 3'($urandom_range(7));
    @(posedge pclk);
    apb_penable <= 1'b1;
    apb_enable_cycle = cycle;
    -> apb_enabled;
    do begin
      @(posedge pclk);
      waited++;
      if (waited == 1)
        apb_request_cycle = cycle;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (waited >= 200) begin
      apb_timeouts++;
      fail($sformatf("APB %s at %03h: no PREADY after 200 cycles", write ? "write" : "read", addr));
    end
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
      fail($sformatf("APB %s at %03h: unknown PSLVERR or PRDATA", write ? "write" : "read", addr));
    rdata = apb_prdata;
    error = (apb_pslverr === 1'b1);
    apb_waits = waited;
    if (write && addr == ADDR_DISPATCH_THROTTLE)
      model.throttle_write_end(error || waited >= 200);
    if (addr == ADDR_ERROR_STATUS && waited < 200)
      check_error_status(write, wdata, strb, rdata, error, waited, resets);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit error);
    apb_access(1'b0, addr, 32'h0, 4'h0, data, error);
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb, output bit error);
    bit [31:0] unused;
    apb_access(1'b1, addr, data, strb, unused, error);
  endtask

  task automatic apb_expect_read(input string what, input bit [11:0] addr, input bit [31:0] expected,
                                 input bit [31:0] mask, input bit expected_error);
    bit [31:0] data;
    bit error;
    apb_read(addr, data, error);
    if (error != expected_error)
      fail($sformatf("%s: read %03h gave PSLVERR %0d, expected %0d", what, addr, error, expected_error));
    else if (!expected_error && ((data ^ expected) & mask) != 0)
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, addr, data, expected, mask));
  endtask

  task automatic apb_expect_write(input string what, input bit [11:0] addr, input bit [31:0] data,
                                  input bit [3:0] strb, input bit expected_error);
    bit error;
    apb_write(addr, data, strb, error);
    if (error != expected_error)
      fail($sformatf("%s: write %03h gave PSLVERR %0d, expected %0d", what, addr, error, expected_error));
  endtask

  // Reset both domains from a random state
  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(cycle_done);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (12) @(cycle_done);
    if (disp_ready !== 1'b1)
      fail($sformatf("disp_ready %b twelve cycles after reset", disp_ready));
    $display("[%0d] out of reset", cycle);
  endtask

  // Sustained workload: independent ops, then the cascade. In the cascade each tile takes a
  // chained op in every fourth group and ready ops in the others. A chained op reads the chained
  // op of the other tile of its column from four groups earlier, so every chained op waits
  // CASCADE_LAG cycles after reaching its W0 head and moves on to W3. Because CASCADE_LAG is a
  // multiple of four, it issues in the very cycle in which its tile's next chained op leaves
  // the W0 head, and the tile issues in every cycle. The first chained op of each column waits
  // for a load that missed, which the bench fills at the cycle that sets the lag.
  localparam int CASCADE_LAG = 28;

  task automatic test_workload();
    int independent_groups = 800;
    int cascade_groups = 1400;
    int gate_serial [4];
    int gate_tag [4];
    int gates = 0;
    int chain_tag [4][2];
    int next_tag [4][2];
    int serial;
    int dst;
    real rate;
    real mean_latency;
    int least_overtakes = 1 << 30;
    int least_depth = 1 << 30;
    int least_double = 1 << 30;
    int total_overtakes = 0;
    int total_depth = 0;
    int total_double = 0;
    string per_tile = "";

    $display("[%0d] workload: independent phase, %0d groups", cycle, independent_groups);
    stats_on = 1;
    for (int g = 0; g < independent_groups; g++) begin
      for (int i = 0; i < 8; i++) begin
        bit load = (i == 3 || i == 7) && (g % 3 == 0);
        add_op(i, load, const_tag(g + i), (g % 2) ? const_tag(g + i + 1) : -1, -1, 1, serial, dst);

        // Hold the last loads far enough from the cascade for their misses to land first
        if (load && g >= independent_groups - 24 && gates < 4) begin
          miss_plan[serial] = PLAN_MANUAL;
          gate_serial[gates] = serial;
          gate_tag[gates] = dst;
          gates++;
        end
      end
      send_group();
    end

    $display("[%0d] sequence cascade: %0d groups, chained ops waiting %0d cycles behind ready ops", cycle,
             cascade_groups, CASCADE_LAG);
    for (int g = 0; g < cascade_groups; g++) begin
      int column = g % 4;
      if (g == 60)
        cascade_on = 1;
      for (int i = 0; i < 8; i++) begin
        if (i % 4 == column) begin
          int side = i / 4;
          int source = (g < 4) ? gate_tag[column] : chain_tag[column][1 - side];
          add_op(i, 1'b0, source, const_tag(g + i), -1, 1, serial, next_tag[column][side]);
        end else
          add_op(i, 1'b0, const_tag(g + i), (g % 2) ? const_tag(g + i + 1) : -1, -1, (g + i) % 3 != 0, serial, dst);
      end
      chain_tag[column] = next_tag[column];
      send_group();

      // Fill each column's gate so that its first chained op is ready CASCADE_LAG cycles after
      // its W0 head, the fill taking four cycles to a select
      if (g < 4)
        if (!fill_manual(gate_serial[g], accept_cycle + 1 + CASCADE_LAG))
          fail($sformatf("cascade: gate load %0d had not missed", gate_serial[g]));
    end
    idle(1);
    repeat (40) @(cycle_done);
    cascade_on = 0;
    close_run();
    stats_on = 0;
    drain(2000);

    rate = real'(stat_issues) / real'(stat_last - stat_first + 1);
    $display("FIGURE issue_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycle);
    if (rate < 7.0)
      fail($sformatf("sustained issue rate %0.3f below 7.0", rate));
    if (best_length < cascade_groups / 2) begin
      fail($sformatf("longest run with all eight tiles issuing in the cascade is %0d cycles", best_length));
      return;
    end

    // Trim the run's edges so that the window lies inside it
    begin
      real from_ns = best_start_ns + 8 * period_ns;
      real to_ns = best_start_ns + (best_length - 8) * period_ns;
      mean_latency = real'(best_latency) / real'(best_ops);
      $display("FIGURE power_from_ns %0.3f", from_ns);
      $display("FIGURE power_to_ns %0.3f", to_ns);
      $display("FIGURE power_window_cycles %0d", best_length - 16);
      $display("FIGURE power_issue_per_cycle %0.3f", real'(best_ops) / real'(best_length));
      $display("FIGURE cascade_latency_cycles %0.2f", mean_latency);
    end
    if (best_ops != 8 * best_length)
      fail($sformatf("cascade: %0d first issues in %0d cycles with all eight tiles issuing", best_ops, best_length));
    if (mean_latency <= 8.5)
      fail($sformatf("cascade ops waited %0.2f cycles from dispatch, so they never waited at a head", mean_latency));

    // Every tile must show heads that left W0, W1 and W2 unready
    for (int i = 0; i < 8; i++) begin
      per_tile = {per_tile, $sformatf(" %0d:%0d/%0d/%0d", i, best_overtakes[i], best_passed_depth[i], best_passed_double[i])};
      total_overtakes += best_overtakes[i];
      total_depth += best_passed_depth[i];
      total_double += best_passed_double[i];
      if (best_overtakes[i] < least_overtakes)
        least_overtakes = best_overtakes[i];
      if (best_passed_depth[i] < least_depth)
        least_depth = best_passed_depth[i];
      if (best_passed_double[i] < least_double)
        least_double = best_passed_double[i];
    end
    $display("[%0d] cascade: %0d cycles with all eight tiles issuing, mean latency %0.2f; per tile overtaking ops / ops passed by more than %0d / by more than %0d:%s",
             cycle, best_length, mean_latency, WINDOW_DEPTH, 2 * WINDOW_DEPTH, per_tile);
    $display("FIGURE power_overtaking_ops %0d", total_overtakes);
    $display("FIGURE power_passed_by_depth_ops %0d", total_depth);
    $display("FIGURE power_passed_by_double_depth_ops %0d", total_double);
    $display("FIGURE power_tile_least_passed_by_double_depth %0d", least_double);
    if (least_overtakes == 0 || least_depth == 0 || least_double == 0)
      fail($sformatf("cascade: a tile in the power window has no op that was overtaken, or passed by more than %0d or %0d younger ops;%s",
                     WINDOW_DEPTH, 2 * WINDOW_DEPTH, per_tile));
    if (alloc_stalls != 0)
      $display("[%0d] workload: %0d cycles waited for a free register", cycle, alloc_stalls);
  endtask

  // Load that holds its dependents until the test fills it
  task automatic gate_load(input int tile, output int serial, output int tag);
    add_op(tile, 1'b1, const_tag(tile), -1, -1, 1, serial, tag);
    miss_plan[serial] = PLAN_MANUAL;
  endtask

  task automatic open_gate(input int serial);
    if (!fill_manual(serial, cycle + 1))
      fail($sformatf("gate load %0d had not missed when it was to be filled", serial));
  endtask

  function automatic void expect_at_least(string what, int actual, int minimum);
    if (actual < minimum)
      fail($sformatf("%s: %0d, expected at least %0d", what, actual, minimum));
    else
      $display("[%0d] %s: %0d", cycle, what, actual);
  endfunction

  // Replay and register reuse: R is read by D, which is squashed and replays. The bench takes R
  // again as soon as its rule allows, and the model asserts the rule on every dispatch.
  task automatic seq_register_reuse();
    int p_serial;
    int r_tag;
    int load_serial;
    int load_tag;
    int load_issue;
    int d_serial;
    int w_serial;
    int dst;
    int fill_cycle;
    int reuse_cycle;
    int waited = 0;

    $display("[%0d] sequence register reuse: D reads R and replays, W writes R again", cycle);
    add_op(2, 1'b0, const_tag(0), -1, -1, 1, p_serial, r_tag);
    send_group();
    idle(12);
    add_op(3, 1'b1, const_tag(1), -1, -1, 1, load_serial, load_tag);
    miss_plan[load_serial] = PLAN_MANUAL;
    add_op(5, 1'b0, load_tag, r_tag, -1, 1, d_serial, dst);
    send_group();
    wait_issue("register reuse load", load_serial, 100);
    load_issue = issue_of(load_serial);
    fill_cycle = load_issue + 30;
    if (!fill_manual(load_serial, fill_cycle))
      fail("register reuse: the load did not miss");

    // Take R back at the first cycle that the reuse rule allows
    rename.tag_live[r_tag] = 0;
    while (!model.quiescent(r_tag) && waited < 400) begin
      @(cycle_done);
      waited++;
    end
    add_op_to(2, 1'b0, const_tag(2), -1, -1, r_tag, w_serial);
    send_group();
    reuse_cycle = accept_cycle;
    drain(300);

    if (!spec_of(d_serial) || issues_of(d_serial) < 2)
      fail($sformatf("register reuse lost its timing: D issued %0d times, first with iss_spec %0d",
                     issues_of(d_serial), spec_of(d_serial)));
    expect_order("register reuse: W dispatched after the replay of D", reuse_cycle, last_issue_of(d_serial), 1);
    expect_order("register reuse: W dispatched after D was final", reuse_cycle, final_of(d_serial), 1);
    expect_order("register reuse: W dispatched after the last wakeup of R", reuse_cycle, issue_of(p_serial), REUSE_CYCLES);
    $display("[%0d] register reuse: R=%0d, D %0d..%0d released %0d, W dispatched %0d, fill %0d", cycle, r_tag,
             issue_of(d_serial), last_issue_of(d_serial), final_of(d_serial), reuse_cycle, fill_cycle);
  endtask

  // Dependent chains and the latency loops
  task automatic test_chains();
    int serial;
    int dst;
    int gate_serial;
    int gate_tag;
    int chain_tag [40];
    int chain_serial [40];
    int d_tag;
    int d_serial [10];
    int e_tag;
    int e_serial [6];
    int e_tiles [6] = '{1, 2, 6, 4, 3, 7};
    int p_serial;
    int p_tag;
    int x_serial = -1;
    int x2_serial = -1;
    int x_dispatch;
    int x2_dispatch;
    int short_tag;
    int short_serial [8][4];

    // Time one op on an empty block
    $display("[%0d] chains: one op on an empty block", cycle);
    add_op(6, 1'b0, const_tag(0), -1, -1, 1, serial, dst);
    send_group();
    wait_issue("lone op", serial, 40);
    $display("FIGURE dispatch_to_issue_cycles %0d", issue_of(serial) - accept_cycle);
    expect_issue("lone op on an empty block", serial, accept_cycle + DISPATCH_CYCLES);
    drain(100);

    // Dispatch-bound ops, some with a remote source in the same group
    $display("[%0d] chains: independent groups", cycle);
    for (int g = 0; g < 60; g++) begin
      int lane2_tag = -1;
      for (int i = 0; i < 8; i++) begin
        int tile = (i + g) % 8;
        int source = (i == 5 && g % 4 == 0) ? lane2_tag : const_tag(i);
        add_op(tile, 1'b0, source, -1, -1, 1, serial, dst);
        if (i == 2)
          lane2_tag = dst;
      end
      send_group();
      if (g % 6 == 5)
        idle(10);
    end
    drain(300);

    // Chains that wait at heads behind a gate load
    $display("[%0d] chains: local and remote chains waiting at heads", cycle);
    gate_load(7, gate_serial, gate_tag);
    send_group();
    for (int g = 0; g < 40; g++)
      add_op(5, 1'b0, (g == 0) ? gate_tag : chain_tag[g - 1], -1, -1, 1, chain_serial[g], chain_tag[g]);
    send_group();
    d_tag = chain_tag[39];
    for (int n = 0; n < 10; n++)
      add_op(0, 1'b0, d_tag, const_tag(n), -1, 1, d_serial[n], d_tag);
    e_tag = chain_tag[20];
    for (int n = 0; n < 6; n++)
      add_op(e_tiles[n], 1'b0, e_tag, -1, -1, 1, e_serial[n], e_tag);
    idle(40);
    open_gate(gate_serial);
    drain(400);
    $display("FIGURE head_loop_cycles %0d", issue_of(d_serial[9]) - issue_of(d_serial[8]));
    $display("FIGURE wakeup_cycles %0d", issue_of(e_serial[5]) - issue_of(e_serial[4]));
    expect_issue("first remote wakeup of the tile 0 chain", d_serial[0], issue_of(chain_serial[39]) + REMOTE_CYCLES);
    for (int n = 1; n < 10; n++)
      expect_issue("local chain in tile 0", d_serial[n], issue_of(d_serial[n - 1]) + LOCAL_CYCLES);
    for (int n = 1; n < 6; n++)
      expect_issue("remote chain", e_serial[n], issue_of(e_serial[n - 1]) + REMOTE_CYCLES);

    // Heads whose source is woken in the cycle they are checked must stay
    $display("[%0d] chains: heads woken as they are checked", cycle);
    gate_load(3, gate_serial, gate_tag);
    send_group();
    for (int g = 0; g < 40; g++)
      add_op(5, 1'b0, (g == 0) ? gate_tag : chain_tag[g - 1], -1, -1, 1, chain_serial[g], chain_tag[g]);
    send_group();
    add_op(1, 1'b0, chain_tag[20], -1, -1, 1, p_serial, p_tag);
    send_group();
    for (int n = 0; n < 2 * iq_reference::WINDOW_DEPTH + 3; n++) begin
      if (n < 2 * iq_reference::WINDOW_DEPTH + 2)
        add_op(1, 1'b0, chain_tag[39], -1, -1, 1, serial, dst);
      add_op(2, 1'b0, chain_tag[39], -1, -1, 1, serial, dst);
      send_group();
    end
    idle(40);
    open_gate(gate_serial);
    for (int waited = 0; waited < 200 && (x_serial < 0 || x2_serial < 0); waited++) begin
      if (x2_serial < 0 && model.issue_count(index_of(chain_serial[14])) != 0) begin
        add_op(2, 1'b0, chain_tag[20], -1, -1, 1, x2_serial, dst);
        x2_dispatch = cycle;
      end
      if (x_serial < 0 && model.issue_count(index_of(chain_serial[15])) != 0) begin
        add_op(1, 1'b0, p_tag, -1, -1, 1, x_serial, dst);
        x_dispatch = cycle;
      end
      send_group();
    end
    drain(600);
    $display("[%0d] woken heads: chain 14 %0d, 15 %0d, 20 %0d, producer %0d, heads dispatched %0d and %0d",
             cycle, issue_of(chain_serial[14]), issue_of(chain_serial[15]), issue_of(chain_serial[20]),
             issue_of(p_serial), x_dispatch, x2_dispatch);
    if (x_serial < 0 || x2_serial < 0)
      fail("woken-head scenario: trigger ops never issued");
    else begin
      if (issue_of(p_serial) != x_dispatch + 8)
        fail($sformatf("woken-head scenario lost its timing: producer issued at %0d, head entered with dispatch %0d",
                       issue_of(p_serial), x_dispatch));
      else
        expect_issue("W0 head woken by the local select", x_serial, issue_of(p_serial) + 1);
      if (issue_of(chain_serial[20]) != x2_dispatch + 5)
        fail($sformatf("woken-head scenario lost its timing: remote producer issued at %0d, head dispatched %0d",
                       issue_of(chain_serial[20]), x2_dispatch));
      else
        expect_issue("W0 head woken by an arriving wakeup", x2_serial, issue_of(chain_serial[20]) + 4);
    end

    // Short local chains in every tile behind one gate, each within its tile's W0 credits. They are
    // dispatched after the gate's miss has reached the tiles, so that none issues before the fill.
    $display("[%0d] chains: short local chains in every tile", cycle);
    gate_load(7, gate_serial, gate_tag);
    send_group();
    wait_issue("short local chains gate", gate_serial, 100);
    wait_cycle(issue_of(gate_serial) + LOAD_MISS_CYCLES + 4);
    for (int t = 0; t < 8; t++)
      for (int n = 0; n < 4; n++)
        add_op(t, 1'b0, (n == 0) ? gate_tag : short_tag, -1, -1, 1, short_serial[t][n], short_tag);
    send_group();
    idle(40);
    open_gate(gate_serial);
    drain(300);
    for (int t = 0; t < 8; t++)
      for (int n = 1; n < 4; n++)
        expect_issue($sformatf("short local chain in tile %0d", t), short_serial[t][n], issue_of(short_serial[t][n - 1]) + 1);

    seq_register_reuse();
    seq_stay_lanes();

    // Sparse mixed traffic, so that many ops find a free tile
    $display("[%0d] chains: sparse mixed traffic", cycle);
    random_traffic(300, 15, 0, 70);
    drain(400);

    expect_at_least("exact local checks", model.count_exact_local, 20);
    expect_at_least("exact remote checks", model.count_exact_remote, 20);
    expect_at_least("dispatch bound checks", model.count_bound_dispatch, 300);
  endtask

  // Miss-cycle write: D is selected in the cycle that its load's miss reaches the tiles
  task automatic seq_miss_cycle_write();
    int load_serial;
    int load_tag;
    int load_issue;
    int d_serial;
    int d_tag;
    int e_serial;
    int f_serial;
    int dst;
    int fill_cycle;

    $display("[%0d] sequence miss-cycle write: D selected in the miss cycle, E and load F read D", cycle);
    add_op(3, 1'b1, const_tag(0), -1, -1, 1, load_serial, load_tag);
    miss_plan[load_serial] = PLAN_MANUAL;
    send_group();
    wait_issue("miss-cycle write load", load_serial, 100);
    load_issue = issue_of(load_serial);

    // D reaches its W0 head ten cycles after the load's select, as the miss is applied
    add_op(7, 1'b0, load_tag, -1, -1, 1, d_serial, d_tag);
    send_at("miss-cycle write", load_issue + 2);
    add_op(7, 1'b0, d_tag, -1, -1, 1, e_serial, dst);
    add_op(7, 1'b1, d_tag, -1, -1, 1, f_serial, dst);
    miss_plan[f_serial] = PLAN_HIT;
    send_group();
    fill_cycle = load_issue + 52;
    if (!fill_manual(load_serial, fill_cycle))
      fail("miss-cycle write: the load did not miss");
    drain(400);

    if (issue_of(d_serial) != load_issue + 10)
      fail($sformatf("miss-cycle write lost its timing: D issued at %0d, the miss cycle needs %0d",
                     issue_of(d_serial), load_issue + 10));
    if (issues_of(d_serial) < 2 || last_issue_of(d_serial) <= fill_cycle)
      fail($sformatf("miss-cycle write: D issued %0d times, last at %0d, fill at %0d; it must replay after the fill",
                     issues_of(d_serial), last_issue_of(d_serial), fill_cycle));
    expect_order("miss-cycle write: first issue of E after the replay of D", issue_of(e_serial), last_issue_of(d_serial), 1);
    expect_order("miss-cycle write: first issue of load F after the replay of D", issue_of(f_serial), last_issue_of(d_serial), 1);
    expect_order("miss-cycle write: E final after the replay of D", final_of(e_serial), last_issue_of(d_serial), 1);
    $display("[%0d] miss-cycle write: load %0d, D %0d..%0d (%0d issues), E %0d, F %0d, fill %0d",
             cycle, load_issue, issue_of(d_serial), last_issue_of(d_serial), issues_of(d_serial),
             issue_of(e_serial), issue_of(f_serial), fill_cycle);
  endtask

  // Squashed entry across bin clears: the fill comes two epochs after the miss
  task automatic seq_squashed_wait();
    int load_serial;
    int load_tag;
    int load_issue;
    int d_serial;
    int dst;
    int fill_cycle;

    $display("[%0d] sequence squashed entry: D squashed, its bin cleared twice before the fill", cycle);
    add_op(3, 1'b1, const_tag(1), -1, -1, 1, load_serial, load_tag);
    miss_plan[load_serial] = PLAN_MANUAL;
    send_group();
    add_op(7, 1'b0, load_tag, -1, -1, 1, d_serial, dst);
    send_group();
    wait_issue("squashed entry load", load_serial, 100);
    load_issue = issue_of(load_serial);
    fill_cycle = load_issue + 52;
    if (!fill_manual(load_serial, fill_cycle))
      fail("squashed entry: the load did not miss");
    drain(400);

    if (issue_of(d_serial) > load_issue + 9 || !spec_of(d_serial))
      fail($sformatf("squashed entry lost its timing: D issued at %0d (spec %0d), before %0d needed",
                     issue_of(d_serial), spec_of(d_serial), load_issue + 10));
    if (issues_of(d_serial) < 2 || last_issue_of(d_serial) <= fill_cycle)
      fail($sformatf("squashed entry: D issued %0d times, last at %0d; it must replay after the fill at %0d",
                     issues_of(d_serial), last_issue_of(d_serial), fill_cycle));
    expect_order("squashed entry: release of D after its replay", final_of(d_serial), last_issue_of(d_serial), 0);
    $display("[%0d] squashed entry: load %0d, D %0d..%0d, D final %0d, fill %0d",
             cycle, load_issue, issue_of(d_serial), last_issue_of(d_serial), final_of(d_serial), fill_cycle);
  endtask

  function automatic string sweep_name(int n);
    if (n % 2)
      return "D2";
    return "D";
  endfunction

  // Edge of a bin's death: D reads a load of tile 7 and D2 takes D's result through the bypass.
  // The load sits at the same place in its epoch in every rep, and D is moved one cycle later
  // in each, so that D is selected from twelve cycles before the first cycle of the bin's death
  // to four cycles after it. Heads read the speculative bits as they stood at the start of the
  // cycle, so D is speculative up to and including that first cycle, and D2 one cycle longer.
  task automatic seq_epoch_edge_spec();
    int reps = EPOCH_CYCLES + 1;
    int first_offset = -12;
    int load_place = 4;
    int load_serial;
    int load_tag;
    int d_tag;
    int dst;
    int start;
    int serial [2 * EPOCH_CYCLES + 2];
    int death [2 * EPOCH_CYCLES + 2];
    int release_norm = NEVER_CYCLE;
    bit edge_seen = 0;

    $display("[%0d] sequence epoch-edge spec: D selected from %0d to %0d cycles around its bin's death, D2 on D's bypass",
             cycle, first_offset, first_offset + reps - 1);

    // Place the loads' select cycle at a fixed point of their epoch
    start = cycle + 8;
    while ((start + DISPATCH_CYCLES - SELECT_TO_PORT - model.epoch_start) % EPOCH_CYCLES != load_place)
      start++;

    for (int r = 0; r < reps; r++) begin
      int load_issue;
      add_op(7, 1'b1, const_tag(r), -1, -1, 1, load_serial, load_tag);
      miss_plan[load_serial] = PLAN_HIT;
      send_at("epoch-edge spec", start + 4 * EPOCH_CYCLES * r);
      wait_issue("epoch-edge spec load", load_serial, 60);
      load_issue = issue_of(load_serial);
      death[2 * r] = model.bin_death(load_issue);
      death[2 * r + 1] = death[2 * r];
      if (load_issue != accept_cycle + DISPATCH_CYCLES)
        fail($sformatf("epoch-edge spec lost its timing: load dispatched at %0d issued at %0d", accept_cycle, load_issue));
      add_op(3, 1'b0, load_tag, -1, -1, 1, serial[2 * r], d_tag);
      add_op(3, 1'b0, d_tag, -1, -1, 1, serial[2 * r + 1], dst);
      send_at("epoch-edge spec", death[2 * r] + first_offset + r - DISPATCH_CYCLES);
    end
    drain(400);

    // Check the sweep's timing, then iss_spec and the releases against the bin's death
    for (int n = 0; n < 2 * reps; n++) begin
      int offset = issue_of(serial[n]) - death[n];
      int expected = first_offset + n / 2 + n % 2;
      bit spec_expected = (offset <= n % 2);
      $display("[%0d] epoch-edge spec rep %0d: %s issued %0d cycles from its bin's death, iss_spec %0d, final %0d",
               cycle, n / 2, sweep_name(n), offset, spec_of(serial[n]), final_of(serial[n]) - death[n]);
      if (offset != expected) begin
        fail($sformatf("epoch-edge spec lost its timing: %s of rep %0d issued at %0d, %0d cycles from its bin's death, planned %0d",
                       sweep_name(n), n / 2, issue_of(serial[n]), offset, expected));
        continue;
      end
      if (spec_of(serial[n]) != spec_expected)
        fail($sformatf("epoch-edge spec: %s of rep %0d issued at %0d with iss_spec %0d, %0d cycles from its bin's death at %0d",
                       sweep_name(n), n / 2, issue_of(serial[n]), spec_of(serial[n]), offset, death[n]));
      if (!spec_of(serial[n]))
        continue;

      // Ops in the shadow buffer at the clear leave together, and those whose mask the clear
      // empties in the mask stage leave at the next exit
      if (n % 2 == 0 && offset <= -2) begin
        if (release_norm == NEVER_CYCLE)
          release_norm = final_of(serial[n]) - death[n];
        else if (final_of(serial[n]) - death[n] != release_norm)
          fail($sformatf("epoch-edge spec: D of rep %0d released %0d cycles after its bin's death, others at %0d",
                         n / 2, final_of(serial[n]) - death[n], release_norm));
      end
      if (offset >= -1) begin
        if (offset == 0)
          edge_seen = 1;
        if (final_of(serial[n]) == NEVER_CYCLE || final_of(serial[n]) > issue_of(serial[n]) + 4)
          fail($sformatf("epoch-edge spec: %s selected %0d cycles from its bin's death issued at %0d, released at %0d",
                         sweep_name(n), offset, issue_of(serial[n]), final_of(serial[n])));
      end
    end
    if (!edge_seen)
      fail("epoch-edge spec: no op was selected in the first cycle of its bin's death");
    if (release_norm == NEVER_CYCLE)
      fail("epoch-edge spec: no D was confirmed by a bin clear");
  endtask

  // Miss at the end of an epoch: a load selected in any epoch cycle misses, and D is selected in
  // the miss cycle, so that some rep puts the drop window against the next bin clear
  task automatic seq_epoch_edge_miss();
    int reps = EPOCH_CYCLES;
    int load_serial;
    int load_tag;
    int load_issue;
    int d_serial;
    int d_tag;
    int x_serial;
    int dst;
    int fill_cycle;
    int start;

    $display("[%0d] sequence epoch-edge miss: load selected in each epoch cycle, D in the miss cycle, X in a third tile", cycle);
    start = cycle + 8;
    for (int r = 0; r < reps; r++) begin
      add_op(3, 1'b1, const_tag(r), -1, -1, 1, load_serial, load_tag);
      miss_plan[load_serial] = PLAN_MANUAL;
      send_at("epoch-edge miss", start + 81 * r);
      wait_issue("epoch-edge miss load", load_serial, 60);
      load_issue = issue_of(load_serial);
      add_op(7, 1'b0, load_tag, -1, -1, 1, d_serial, d_tag);
      send_at("epoch-edge miss", load_issue + 2);
      add_op(1, 1'b0, d_tag, -1, -1, 1, x_serial, dst);
      send_group();
      fill_cycle = load_issue + 40;
      if (!fill_manual(load_serial, fill_cycle))
        fail("epoch-edge miss: the load did not miss");
      wait_cycle(fill_cycle + 30);
      if (issue_of(d_serial) != load_issue + 10)
        fail($sformatf("epoch-edge miss lost its timing: D issued at %0d, the miss cycle needs %0d",
                       issue_of(d_serial), load_issue + 10));
      if (issues_of(d_serial) < 2 || last_issue_of(d_serial) <= fill_cycle)
        fail($sformatf("epoch-edge miss: D issued %0d times, last at %0d; it must replay after the fill at %0d",
                       issues_of(d_serial), last_issue_of(d_serial), fill_cycle));
      expect_order($sformatf("epoch-edge miss rep %0d: X after the replay of D", r),
                   issue_of(x_serial), last_issue_of(d_serial), REMOTE_CYCLES);
      $display("[%0d] epoch-edge miss rep %0d: load %0d, D %0d..%0d, X %0d, fill %0d", cycle, r, load_issue,
               issue_of(d_serial), last_issue_of(d_serial), issue_of(x_serial), fill_cycle);
    end
    drain(400);
  endtask

  // Dispatch cycle, from earliest on, whose op is selected at a given place of an epoch of a given parity
  function automatic int epoch_slot(int earliest, int place, int parity);
    int start = earliest;
    while ((start + DISPATCH_CYCLES - SELECT_TO_PORT - model.epoch_start) % EPOCH_CYCLES != place ||
           ((start + DISPATCH_CYCLES - SELECT_TO_PORT - model.epoch_start) / EPOCH_CYCLES) % 2 != parity)
      start++;
    return start;
  endfunction

  // Ops sent to a tile since reset, which gives the age of its next op
  function automatic int tile_ops(int tile);
    int total = 0;
    for (int k = 0; k < model.op_count; k++)
      if (model.op_tile[k] == tile)
        total++;
    return total;
  endfunction

  // Send independent ops to a tile until its next op takes the given age
  task automatic pad_tile_age(input int tile, input int age);
    int serial;
    int dst;
    int count = tile_ops(tile);
    while (count % 256 != age) begin
      add_op(tile, 1'b0, const_tag(count), -1, -1, 1'b0, serial, dst);
      count++;
    end
    drain(200);
  endtask

  // Replay order: a load misses and squashes the ops of its bin in one tile, whose sources all stay
  // ready, so they replay oldest first and every other cycle. Sixteen ops reach the tile one a
  // cycle and fill its shadow buffer in the order they issue. The four oldest (A) wait for P, so
  // the first ones of the others take lower entries. Two of the others (C) hold only the bin of
  // the other pipe and stay until its death. Age sets where the ops fall in the 8-bit age range.
  task automatic seq_replay_order(input int tile, input int early, input int c_entry, input int parity,
                                  input int age);
    int load_tile = (tile == 3) ? 7 : 3;
    int hops = (early == 1) ? 2 : (early + 1) / 4;
    int chain_tiles [2];
    int chain_tag;
    int dst;
    int start;
    int first;
    int hit_serial;
    int hit_tag;
    int other_serial;
    int other_tag;
    int miss_serial;
    int miss_tag;
    int p_serial;
    int op_serial [16];
    int op_entry [16];
    bit op_c [16];
    int replays = 0;
    int last_replay = NEVER_CYCLE;

    $display("[%0d] sequence replay order: tile %0d, A ops at entries %0d to %0d, C ops at %0d and %0d, parity %0d, ages from %0d",
             cycle, tile, early, early + 3, c_entry, c_entry + 1, parity, age);
    pad_tile_age(tile, age);
    start = epoch_slot(cycle + 8, 0, parity);
    for (int t = 0, n = 0; t < 8 && n < 2; t++)
      if (t != tile && t != 3 && t != 7) begin
        chain_tiles[n] = t;
        n++;
      end

    // P ends a chain that starts with the loads and wakes the A ops once the early ops have issued.
    // A chain of two local ops gives P two cycles, and each hop between tiles four.
    chain_tag = const_tag(0);
    for (int n = 0; n <= hops; n++) begin
      int chain_tile = (early == 1 || (hops - n) % 2 == 0) ? chain_tiles[0] : chain_tiles[1];
      add_op(chain_tile, 1'b0, chain_tag, -1, -1, 1'b1, p_serial, chain_tag);
    end
    add_op(load_tile, 1'b1, const_tag(2), -1, -1, 1'b1, hit_serial, hit_tag);
    miss_plan[hit_serial] = PLAN_HIT;
    add_op(10 - load_tile, 1'b1, const_tag(3), -1, -1, 1'b1, other_serial, other_tag);
    miss_plan[other_serial] = PLAN_HIT;
    send_at("replay order", start);

    // The ops of the tile in age order, A ops first
    for (int n = 0; n < 16; n++) begin
      op_entry[n] = (n < 4) ? early + n : ((n - 4 < early) ? n - 4 : n);
      op_c[n] = (op_entry[n] == c_entry || op_entry[n] == c_entry + 1);
      if (n < 4)
        add_op(tile, 1'b0, chain_tag, hit_tag, -1, 1'b1, op_serial[n], dst);
      else if (op_c[n])
        add_op(tile, 1'b0, -1, const_tag(n), other_tag, 1'b1, op_serial[n], dst);
      else
        add_op(tile, 1'b0, const_tag(n), hit_tag, -1, 1'b1, op_serial[n], dst);
      if (n == 7)
        send_at("replay order", start + 1);
    end
    send_at("replay order", start + 2);

    // The missing load of the same bin is selected two cycles after the last op
    add_op(load_tile, 1'b1, const_tag(0), -1, -1, 1'b1, miss_serial, miss_tag);
    miss_plan[miss_serial] = 12;
    send_at("replay order", start + 12);
    drain(400);

    // Check the plan, then one replay each in age order
    first = issue_of(hit_serial) + DISPATCH_CYCLES - SELECT_TO_PORT;
    foreach (op_serial[n])
      if (issue_of(op_serial[n]) != first + op_entry[n])
        fail($sformatf("replay order lost its timing: op %0d for entry %0d issued at %0d, planned %0d", op_serial[n],
                       op_entry[n], issue_of(op_serial[n]), first + op_entry[n]));
    if (issue_of(miss_serial) - issue_of(hit_serial) >= EPOCH_CYCLES ||
        issue_of(miss_serial) + MISS_APPLY_CYCLES < first + 15)
      fail($sformatf("replay order lost its timing: hit load %0d, miss load %0d", issue_of(hit_serial),
                     issue_of(miss_serial)));
    foreach (op_serial[n]) begin
      if (op_c[n]) begin
        if (issues_of(op_serial[n]) != 1 || !spec_of(op_serial[n]))
          fail($sformatf("replay order in tile %0d: op %0d at entry %0d of the other pipe's bin issued %0d times, iss_spec %0d",
                         tile, op_serial[n], op_entry[n], issues_of(op_serial[n]), spec_of(op_serial[n])));
      end else if (issues_of(op_serial[n]) != 2)
        fail($sformatf("replay order in tile %0d: op %0d at entry %0d issued %0d times, expected one replay after the miss",
                       tile, op_serial[n], op_entry[n], issues_of(op_serial[n])));
      else begin
        if (last_issue_of(op_serial[n]) < last_replay + 2)
          fail($sformatf("replay order in tile %0d: op %0d at entry %0d replayed at %0d, the older op before it at %0d",
                         tile, op_serial[n], op_entry[n], last_issue_of(op_serial[n]), last_replay));
        last_replay = last_issue_of(op_serial[n]);
        replays++;
      end
    end
    $display("[%0d] replay order: miss load %0d, %0d replays up to %0d", cycle, issue_of(miss_serial), replays,
             last_replay);
  endtask

  // Shadow entry reuse: eight ops fill entries 0 to 7 of a tile's shadow buffer in age order.
  // The op at entry 5 holds only the bin of load LA, which dies an epoch before the bin of load
  // LB that the others hold. N then takes entry 5 as the youngest op. A miss in LB's bin squashes
  // the other seven and N, which must replay in age order across the reused entry.
  localparam int REUSED_ENTRY = 5;

  task automatic seq_shadow_reuse(input int tile, input int parity);
    int load_tile = (tile == 7) ? 3 : 7;
    int start;
    int la_serial;
    int la_tag;
    int lb_serial;
    int lb_tag;
    int miss_serial;
    int miss_tag;
    int n_serial;
    int dst;
    int op_serial [8];
    int order [8];
    int last_replay = NEVER_CYCLE;

    $display("[%0d] sequence shadow entry reuse: tile %0d, entry %0d, parity %0d", cycle, tile, REUSED_ENTRY, parity);
    start = epoch_slot(cycle + 8, 0, parity);

    // LA in one epoch, LB at the start of the next, the eight ops once LB's result is ready
    add_op(load_tile, 1'b1, const_tag(0), -1, -1, 1'b1, la_serial, la_tag);
    miss_plan[la_serial] = PLAN_HIT;
    send_at("shadow entry reuse", start);
    add_op(load_tile, 1'b1, const_tag(1), -1, -1, 1'b1, lb_serial, lb_tag);
    miss_plan[lb_serial] = PLAN_HIT;
    send_at("shadow entry reuse", start + EPOCH_CYCLES);
    for (int n = 0; n < 8; n++)
      add_op(tile, 1'b0, const_tag(n), (n == REUSED_ENTRY) ? la_tag : lb_tag, -1, 1'b1, op_serial[n], dst);
    send_at("shadow entry reuse", start + EPOCH_CYCLES + 5);

    // The missing load ends LB's epoch, and N follows LA's bin death
    add_op(load_tile, 1'b1, const_tag(2), -1, -1, 1'b1, miss_serial, miss_tag);
    miss_plan[miss_serial] = 12;
    send_at("shadow entry reuse", start + 2 * EPOCH_CYCLES - 1);
    add_op(tile, 1'b0, lb_tag, const_tag(3), -1, 1'b1, n_serial, dst);
    send_at("shadow entry reuse", start + 2 * EPOCH_CYCLES + 4);
    drain(400);

    // Check the plan
    for (int n = 0; n < 8; n++)
      if (issue_of(op_serial[n]) != issue_of(op_serial[0]) + n || !spec_of(op_serial[n]))
        fail($sformatf("shadow entry reuse lost its timing: op %0d for entry %0d issued at %0d, iss_spec %0d",
                       op_serial[n], n, issue_of(op_serial[n]), spec_of(op_serial[n])));
    if (issues_of(op_serial[REUSED_ENTRY]) != 1 || final_of(op_serial[REUSED_ENTRY]) >= issue_of(n_serial) ||
        !spec_of(n_serial))
      fail($sformatf("shadow entry reuse lost its timing: entry %0d released at %0d, N issued at %0d, iss_spec %0d",
                     REUSED_ENTRY, final_of(op_serial[REUSED_ENTRY]), issue_of(n_serial), spec_of(n_serial)));

    // One replay each in age order, N last
    for (int n = 0, k = 0; n < 8; n++)
      if (n != REUSED_ENTRY) begin
        order[k] = op_serial[n];
        k++;
      end
    order[7] = n_serial;
    foreach (order[n]) begin
      if (issues_of(order[n]) != 2)
        fail($sformatf("shadow entry reuse in tile %0d: op %0d issued %0d times, expected one replay after the miss",
                       tile, order[n], issues_of(order[n])));
      else if (last_issue_of(order[n]) < last_replay + 2)
        fail($sformatf("shadow entry reuse in tile %0d: op %0d replayed at %0d, the older op before it at %0d",
                       tile, order[n], last_issue_of(order[n]), last_replay));
      else
        last_replay = last_issue_of(order[n]);
    end
    $display("[%0d] shadow entry reuse: N issued at %0d, replays up to %0d", cycle, issue_of(n_serial), last_replay);
  endtask

  // Miss kill over the scoreboard: in each round a load of one bin misses after ops in every tile
  // took fresh tags from it, and ops of tile 3 read those tags only after the miss. The rounds walk
  // the tag allocator over every tag and the misses over all four bins.
  task automatic seq_kill_sweep(input int rounds);
    $display("[%0d] sequence miss kill: %0d rounds over the bins", cycle, rounds);
    for (int round = 0; round < rounds; round++) begin
      int bin = round % 4;
      int load_tile = (bin >= 2) ? 7 : 3;
      int load_serial;
      int load_tag;
      int hit_serial;
      int hit_tag;
      int serial;
      int dst;
      int start;
      int d_tag [32];
      int d_count = 0;

      start = epoch_slot(cycle + 8, 2, bin % 2);
      add_op(load_tile, 1'b1, const_tag(round), -1, -1, 1'b1, load_serial, load_tag);
      miss_plan[load_serial] = PLAN_MANUAL;
      add_op(10 - load_tile, 1'b1, const_tag(round + 1), -1, -1, 1'b1, hit_serial, hit_tag);
      miss_plan[hit_serial] = PLAN_HIT;
      send_at("miss kill", start);
      for (int t = 0; t < 8; t++)
        for (int n = 0; n < ((t == 3) ? 8 : 3); n++) begin
          add_op(t, 1'b0, load_tag, -1, -1, 1'b1, serial, d_tag[d_count]);
          d_count++;
        end

      // Ops of tile 3 that only the hit load's bin holds, confirmed at its death
      add_op(3, 1'b0, -1, hit_tag, -1, 1'b1, serial, dst);
      add_op(3, 1'b0, hit_tag, const_tag(round), -1, 1'b0, serial, dst);
      send_group();

      // Read every killed register from tile 3 after the miss, then fill
      wait_issue("miss kill load", load_serial, 100);
      wait_cycle(issue_of(load_serial) + LOAD_MISS_CYCLES + 4);
      for (int n = 0; n < d_count; n++) begin
        int source [3];
        for (int j = 0; j < 3; j++)
          source[j] = (j == n % 3) ? d_tag[n] : ((j == (n + 1) % 3) ? const_tag(n) : -1);
        add_op(3, 1'b0, source[0], source[1], source[2], 1'b0, serial, dst);
      end
      send_group();
      open_gate(load_serial);
      drain(600);
    end
  endtask

  // Stale speculation: D of tile 3 is squashed and replays without speculation after its load's
  // fill, while its register still holds the load's bin. E waits at the head of each window in
  // turn, held there by blockers behind a gate, and takes D's result on the bypass as final.
  task automatic seq_stale_spec();
    int gate_serial;
    int gate_tag;
    int blockers = 0;
    int serial;
    int dst;

    $display("[%0d] sequence stale speculation: E takes a final replay on the bypass at each window head", cycle);
    gate_load(7, gate_serial, gate_tag);
    send_group();
    wait_issue("stale speculation gate", gate_serial, 100);
    wait_cycle(issue_of(gate_serial) + LOAD_MISS_CYCLES + 4);
    for (int window = 3; window >= 0; window--) begin
      while (blockers < WINDOW_DEPTH * (3 - window)) begin
        add_op(3, 1'b0, gate_tag, -1, -1, 1'b0, serial, dst);
        blockers++;
      end
      idle(30);
      for (int position = 0; position < 3; position++) begin
        int load_serial;
        int load_tag;
        int d_serial;
        int d_tag;
        int e_serial;
        int source [3];
        int start = epoch_slot(cycle + 8, 0, (window + position) % 2);
        add_op(7, 1'b1, const_tag(position), -1, -1, 1'b1, load_serial, load_tag);
        miss_plan[load_serial] = PLAN_MANUAL;
        add_op(3, 1'b0, load_tag, -1, -1, 1'b1, d_serial, d_tag);
        send_at("stale speculation", start);
        wait_issue("stale speculation load", load_serial, 60);
        wait_cycle(issue_of(load_serial) + LOAD_MISS_CYCLES + 4);
        for (int j = 0; j < 3; j++)
          source[j] = (j == position) ? d_tag : const_tag(j);
        add_op(3, 1'b0, source[0], source[1], source[2], 1'b0, e_serial, dst);
        send_group();
        if (!fill_manual(load_serial, cycle + 8))
          fail("stale speculation: the load did not miss");
        wait_issue("stale speculation consumer", e_serial, 100);
        if (issues_of(d_serial) != 2 || !spec_of(d_serial) || model.op_last_spec[index_of(d_serial)])
          fail($sformatf("stale speculation lost its timing: D issued %0d times, first with iss_spec %0d",
                         issues_of(d_serial), spec_of(d_serial)));
        else begin
          expect_issue($sformatf("stale speculation: W%0d head on the bypass of a final replay, source %0d", window, position),
                       e_serial, last_issue_of(d_serial) + LOCAL_CYCLES);
          if (spec_of(e_serial))
            fail($sformatf("stale speculation: E at the W%0d head issued with iss_spec after a final replay of D",
                           window));
        end
      end
    end
    open_gate(gate_serial);
    drain(600);
  endtask

  // Heads and wakeup lanes: a head whose source is woken by an arriving wakeup stays and issues in
  // the next cycle. Blockers behind a gate fill the windows above, so a head that moved on would
  // wait for the gate. Each lane carries tag 85 and then 170, which set and clear every tag bit. A
  // head with an unready source that no wakeup names moves on at once and lets the op behind it up.
  task automatic seq_stay_lanes();
    int gate_serial;
    int gate_tag;
    int blockers = 0;
    int serial;
    int dst;
    int start;

    $display("[%0d] sequence woken heads on every wakeup lane and window", cycle);
    gate_load(7, gate_serial, gate_tag);
    send_group();
    wait_issue("woken heads gate", gate_serial, 100);
    wait_cycle(issue_of(gate_serial) + LOAD_MISS_CYCLES + 4);

    // Wakeups on every lane that name none of the head's sources
    for (int position = 0; position < 3; position++) begin
      int h_serial;
      int r_serial;
      int source [3];
      start = cycle + 10;
      for (int t = 0; t < 8; t++)
        if (t != 3)
          add_op(t, 1'b0, const_tag(t), -1, -1, 1'b1, serial, dst);
      send_at("unrelated wakeups", start);
      for (int j = 0; j < 3; j++)
        source[j] = (j == position) ? gate_tag : const_tag(j);
      add_op(3, 1'b0, source[0], source[1], source[2], 1'b0, h_serial, dst);
      add_op(3, 1'b0, const_tag(position), -1, -1, 1'b0, r_serial, dst);
      send_at("unrelated wakeups", start + 3);
      wait_issue("unrelated wakeups", r_serial, 40);
      expect_issue($sformatf("op behind a W0 head whose source %0d no wakeup names", position), r_serial,
                   start + 3 + DISPATCH_CYCLES + 1);
      blockers++;
    end

    // Each window, with the next one holding blockers
    for (int window = 2; window >= 0; window--) begin
      while (blockers < WINDOW_DEPTH * (3 - window) - WINDOW_DEPTH + 1) begin
        add_op(3, 1'b0, gate_tag, -1, -1, 1'b0, serial, dst);
        blockers++;
      end
      idle(30);
      for (int lane = 0; lane < 8; lane++)
        for (int rep = 0; rep < 2; rep++) begin
          int tag = rep ? 170 : 85;
          int p_serial;
          int h_serial;
          int source [3];
          int waited = 0;
          if (lane == 3)
            continue;
          while (!model.quiescent(tag) && waited < 100) begin
            @(cycle_done);
            waited++;
          end
          start = cycle + 6;
          add_op_to(lane, 1'b0, const_tag(lane), -1, -1, tag, p_serial);
          send_at("woken heads", start - 3 + window);
          for (int j = 0; j < 3; j++)
            source[j] = (j == (lane + rep) % 3) ? tag : const_tag(j);
          add_op(3, 1'b0, source[0], source[1], source[2], 1'b0, h_serial, dst);
          send_at("woken heads", start);
          wait_issue("woken heads", h_serial, 40);
          if (issue_of(p_serial) != start - 3 + window + DISPATCH_CYCLES)
            fail($sformatf("woken heads lost their timing: producer on lane %0d issued at %0d", lane, issue_of(p_serial)));
          else if (issue_of(h_serial) != issue_of(p_serial) + REMOTE_CYCLES)
            fail($sformatf("W%0d head woken on lane %0d by tag %0d in source %0d issued at %0d, producer at %0d",
                           window, lane, tag, (lane + rep) % 3, issue_of(h_serial), issue_of(p_serial)));
        end
      $display("[%0d] woken heads: W%0d done with %0d blockers", cycle, window, blockers);
    end
    open_gate(gate_serial);
    drain(600);
  endtask

  // MBIST start while a load of tile 3 is held by the load rule. Nothing else is in flight in
  // that tile, and the drain must still wait for the load.
  localparam int MBIST_CYCLES = 643;
  bit start_written;

  task automatic seq_mbist_held_load();
    int h_serial;
    int h_tag;
    int x_serial;
    int dst;
    int polls = 0;
    int start;
    int fall = NEVER_CYCLE;
    bit [31:0] data;
    bit error;

    $display("[%0d] sequence MBIST start with a load held by the load rule", cycle);
    start = epoch_slot(cycle + 40, 0, 0);

    // Start the write ten cycles ahead, so that it reaches the core after H has issued and while
    // X is held
    wait_cycle(start - 10);
    start_written = 0;
    fork
      begin
        apb_expect_write("MBIST START with a held load", ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
        start_written = 1;
      end
    join_none
    add_op(7, 1'b1, const_tag(0), -1, -1, 1'b1, h_serial, h_tag);
    miss_plan[h_serial] = PLAN_HIT;
    add_op(3, 1'b1, h_tag, -1, -1, 1'b1, x_serial, dst);
    miss_plan[x_serial] = PLAN_HIT;
    send_at("MBIST with a held load", start);
    while (disp_ready === 1'b1 && cycle < start + 100)
      @(cycle_done);
    fall = cycle;
    wait (start_written);
    do begin
      apb_read(ADDR_STATUS, data, error);
      polls++;
    end while (!data[2] && polls < 400);
    if (data[4:1] != 4'b0010)
      fail($sformatf("STATUS after MBIST with a held load is %08h", data));
    if (fall < issue_of(h_serial) + 2 || fall > model.bin_death(issue_of(h_serial)) - 4)
      fail($sformatf("MBIST with a held load lost its timing: disp_ready fell at %0d, H issued at %0d",
                     fall, issue_of(h_serial)));
    if (issue_of(x_serial) != model.bin_death(issue_of(h_serial)) + LOCAL_CYCLES)
      fail($sformatf("MBIST with a held load: load X issued at %0d, expected %0d", issue_of(x_serial),
                     model.bin_death(issue_of(h_serial)) + LOCAL_CYCLES));
    else
      $display("[%0d] MBIST with a held load: H issued at %0d, disp_ready fell at %0d, X issued at %0d", cycle,
               issue_of(h_serial), fall, issue_of(x_serial));
    drain(200);

    // Time a run on an empty block from the fall of disp_ready to its rise
    start_written = 0;
    polls = 0;
    fork
      begin
        apb_expect_write("MBIST START on an empty block", ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
        start_written = 1;
      end
    join_none
    while (disp_ready === 1'b1 && polls < 1000) begin
      @(cycle_done);
      polls++;
    end
    fall = cycle;
    while (disp_ready !== 1'b1 && cycle - fall < 2000)
      @(cycle_done);
    wait (start_written);
    $display("[%0d] MBIST on an empty block: disp_ready low from %0d for %0d cycles", cycle, fall, cycle - fall);
    if (cycle - fall < MBIST_CYCLES || cycle - fall > MBIST_CYCLES + 8)
      fail($sformatf("MBIST on an empty block held disp_ready low for %0d cycles, expected %0d to %0d",
                     cycle - fall, MBIST_CYCLES, MBIST_CYCLES + 8));
    drain(200);
  endtask

  // MBIST START that reaches the core from one cycle before to nine cycles after a full group
  // is dispatched, so that the group is in every stage of the path to the tiles when the drain
  // begins. The fall of disp_ready two cycles after START arrives gives the arrival cycle.
  localparam int MARCH_CYCLES = 640;
  localparam int RACE_FIRST = -1;
  localparam int RACE_LAST = 9;

  int race_serial [8];
  int race_start_lead = NEVER_CYCLE;

  // Stage eight ops: one for each tile, or two for each of four tiles with cross-tile readers
  task automatic stage_race_group(input int layout);
    int one_each [8] = '{2, 7, 0, 5, 3, 6, 1, 4};
    int two_each [8] = '{3, 7, 0, 5, 3, 7, 0, 5};
    int tile;
    bit load;
    int src [3];
    int dst;
    for (int i = 0; i < 8; i++) begin
      tile = (layout == 0) ? one_each[i] : two_each[i];
      load = (tile == 3 || tile == 7) && (i % 2 == 0 || layout == 0);
      src[0] = const_tag(i);
      src[1] = (i % 3 == 0) ? -1 : pick_source(tile, 0, 16);
      src[2] = (i % 3 == 2) ? const_tag(i + 1) : -1;
      if (layout == 1 && i >= 6)
        src[1] = group.dst[i - 6];
      add_op(tile, load, src[0], src[1], src[2], 1'b1, race_serial[i], dst);
      if (load)
        miss_plan[race_serial[i]] = PLAN_HIT;
    end
  endtask

  // Wait for the APB clock, then fork the START write, so that it always takes the same time
  task automatic fork_start(output int write_cycle);
    @(posedge pclk);
    @(cycle_done);
    write_cycle = cycle;
    start_written = 0;
    fork
      begin
        apb_expect_write("MBIST START in the dispatch race", ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
        start_written = 1;
      end
    join_none
  endtask

  // Start the race write at one phase of the epoch pair. A speculative op leaves the shadow
  // buffer only at an epoch exit, so the drain of a race group depends on that phase.
  task automatic race_fork_start(output int write_cycle);
    do begin
      @(posedge pclk);
      @(cycle_done);
    end while ((cycle - model.epoch_start) % (2 * EPOCH_CYCLES) >= 8);
    write_cycle = cycle;
    start_written = 0;
    fork
      begin
        apb_expect_write("MBIST START in the dispatch race", ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
        start_written = 1;
      end
    join_none
  endtask

  // Wait for the end of the run, check its status and return the fall and rise of disp_ready
  task automatic finish_mbist(input string what, input int after, output int fall, output int rise);
    bit [31:0] data;
    bit error;
    while (ready_fall_cycle < after && cycle < after + 200)
      @(cycle_done);
    fall = ready_fall_cycle;
    while (ready_rise_cycle < fall && cycle < after + 2000)
      @(cycle_done);
    rise = ready_rise_cycle;
    if (fall < after || rise < fall)
      fail($sformatf("%s: disp_ready did not fall and rise again after cycle %0d", what, after));
    wait (start_written);
    apb_read(ADDR_STATUS, data, error);
    if (error || data[4:1] != 4'b0010)
      fail($sformatf("%s: STATUS after MBIST is %08h, PSLVERR %0d", what, data, error));
    apb_expect_read(what, ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
  endtask

  // Cycles from START to the rise of disp_ready, on an empty block and for each layout and offset.
  // These figures came from runs of this sequence on release 1.0's RTL. The race group's drain
  // follows the traffic before it, which $urandom draws, and each simulator draws its own stream,
  // so the figures are kept for the sign-off's simulator and for the one that runs the netlists.
  localparam int RACE_RELEASE_LEAD = 28;
  localparam int RACE_RELEASE_EMPTY = 647;
`ifdef VERILATOR
  localparam int RACE_RELEASE_RISE [2][RACE_LAST - RACE_FIRST + 1] = '{
    '{686, 658, 657, 686, 655, 654, 670, 670, 651, 650, 649},
    '{686, 686, 686, 670, 670, 670, 670, 670, 670, 670, 670}};
`else
  localparam int RACE_RELEASE_RISE [2][RACE_LAST - RACE_FIRST + 1] = '{
    '{686, 658, 657, 652, 655, 670, 649, 652, 651, 647, 647},
    '{686, 686, 686, 671, 670, 670, 670, 670, 670, 670, 670}};
`endif

  int race_empty = NEVER_CYCLE;

  // Check that every op of the race group issued once, before the march took the SRAMs
  function automatic int check_race_ops(string what, int rise);
    int k;
    int last = NEVER_CYCLE;
    for (int i = 0; i < 8; i++) begin
      k = index_of(race_serial[i]);
      if (last_issue_of(race_serial[i]) > last)
        last = last_issue_of(race_serial[i]);
      if (issues_of(race_serial[i]) != 1)
        fail($sformatf("%s: %s issued %0d times", what, model.describe(k), issues_of(race_serial[i])));
      else if (last_issue_of(race_serial[i]) >= rise - MARCH_CYCLES)
        fail($sformatf("%s: %s issued at %0d, inside the march that ended with disp_ready at %0d",
                       what, model.describe(k), last_issue_of(race_serial[i]), rise));
    end
    return last;
  endfunction

  task automatic seq_mbist_dispatch_race();
    int write_cycle;
    int start_cycle;
    int target;
    int fall;
    int rise;
    int last;
    int expected;
    string what;

    $display("[%0d] sequence MBIST START against a dispatch, offsets %0d to %0d", cycle, RACE_FIRST, RACE_LAST);
    idle(4);

    // Measure the time from the write to the fall of disp_ready on an empty block
    race_fork_start(write_cycle);
    finish_mbist("MBIST race calibration", write_cycle, fall, rise);
    race_start_lead = fall - write_cycle;
    race_empty = rise - fall + 2;
    $display("[%0d] MBIST race: disp_ready falls %0d cycles after the write starts, rises %0d cycles after START on an empty block",
             cycle, race_start_lead, race_empty);
    if (race_start_lead != RACE_RELEASE_LEAD || race_empty != RACE_RELEASE_EMPTY)
      fail($sformatf("MBIST race on an empty block: disp_ready fell %0d cycles after the write and rose %0d after START, release 1.0 gave %0d and %0d",
                     race_start_lead, race_empty, RACE_RELEASE_LEAD, RACE_RELEASE_EMPTY));
    if (race_start_lead - 2 - RACE_LAST < 2)
      fail($sformatf("MBIST race: START lead of %0d cycles leaves no room for the dispatch", race_start_lead));
    drain(200);

    for (int layout = 0; layout < 2; layout++)
      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
        what = $sformatf("MBIST race layout %0d offset %0d", layout, offset);
        stage_race_group(layout);
        race_fork_start(write_cycle);
        start_cycle = write_cycle + race_start_lead - 2;
        target = start_cycle - offset;
        send_at(what, target);
        finish_mbist(what, write_cycle, fall, rise);
        if (fall != start_cycle + 2)
          fail($sformatf("%s lost its timing: disp_ready fell at %0d, planned %0d", what, fall, start_cycle + 2));
        drain(200);
        last = check_race_ops(what, rise);
        $display("[%0d] %s: dispatched %0d, START at %0d, disp_ready %0d..%0d, last op issued at %0d, rise %0d cycles after START",
                 cycle, what, target, start_cycle, fall, rise, last, rise - start_cycle);

        // Compare the drain with release 1.0's, which GAP 0 must repeat
        expected = RACE_RELEASE_RISE[layout][offset - RACE_FIRST];
        if (rise - start_cycle != expected)
          fail($sformatf("%s at GAP 0: disp_ready rose %0d cycles after START, release 1.0 gave %0d", what,
                         rise - start_cycle, expected));
      end
  endtask

  // Shift mode with scan_clk stopped, entered in the middle of a march on an empty block. No
  // register of the core or the APB side takes an edge then, so the march stands still and
  // disp_ready rises exactly as many cycles later as shift mode lasted.
  localparam int SHIFT_HOLD_CYCLES = 40;

  // Switch modes while clk and pclk are low, so that no clock multiplexer makes an edge
  task automatic set_shift(input bit on);
    @(negedge pclk);
    @(negedge clk);
    #(period_ns / 4.0);
    test_mode = on;
    scan_en = on;
  endtask

  task automatic seq_mbist_shift_hold();
    int write_cycle;
    int fall;
    int rise;
    int plain;
    int held;
    int enter_cycle;
    int leave_cycle;

    $display("[%0d] sequence MBIST with shift mode held in the march", cycle);
    fork_start(write_cycle);
    finish_mbist("MBIST without shift mode", write_cycle, fall, rise);
    plain = rise - fall;
    drain(100);

    fork_start(write_cycle);
    while (ready_fall_cycle < write_cycle && cycle < write_cycle + 200)
      @(cycle_done);
    wait_cycle(ready_fall_cycle + 100);
    set_shift(1'b1);
    enter_cycle = cycle;
    repeat (SHIFT_HOLD_CYCLES) @(cycle_done);
    set_shift(1'b0);
    leave_cycle = cycle;
    finish_mbist("MBIST with shift mode held", write_cycle, fall, rise);
    held = rise - fall;
    if (held != plain + leave_cycle - enter_cycle)
      fail($sformatf("MBIST with shift mode held for %0d cycles: disp_ready low for %0d cycles, expected %0d",
                     leave_cycle - enter_cycle, held, plain + leave_cycle - enter_cycle));
    else
      $display("[%0d] MBIST with shift mode held for %0d cycles: disp_ready low for %0d cycles, %0d without",
               cycle, leave_cycle - enter_cycle, held, plain);
    drain(100);
  endtask

  // Loads, misses, replays and the load rule
  task automatic test_loads();
    int serial;
    int dst;
    int gate_serial;
    int gate_tag;
    int load_serial;
    int load_tag;
    int load7_serial;
    int load7_tag;
    int a_serial;
    int a_tag;
    int b_serial;
    int a7_serial;
    int a7_tag;
    int b7_serial;
    int b7_tag;
    int c7_serial;
    int tag;
    int long_serial;
    int long_tag;
    int short_serial;
    int short_tag;
    int x3_serial;
    int x3_dispatch;
    int shadow_serial [20];

    // Load, op, op chains, first hitting and then missing
    for (int variant = 0; variant < 2; variant++) begin
      $display("[%0d] loads: load chains that %s", cycle, variant ? "miss" : "hit");
      gate_load(7, gate_serial, gate_tag);
      send_group();
      add_op(3, 1'b1, gate_tag, -1, -1, 1, load_serial, load_tag);
      add_op(3, 1'b0, load_tag, -1, -1, 1, a_serial, a_tag);
      add_op(3, 1'b0, a_tag, const_tag(0), -1, 1, b_serial, dst);
      add_op(7, 1'b1, gate_tag, -1, -1, 1, load7_serial, load7_tag);
      add_op(0, 1'b0, load7_tag, -1, -1, 1, a7_serial, a7_tag);
      add_op(1, 1'b0, a7_tag, -1, -1, 1, b7_serial, b7_tag);
      add_op(1, 1'b0, b7_tag, -1, -1, 1, c7_serial, dst);
      send_group();
      miss_plan[load_serial] = variant ? 15 : PLAN_HIT;
      miss_plan[load7_serial] = variant ? 12 : PLAN_HIT;
      idle(30);
      open_gate(gate_serial);
      drain(300);
      if (variant == 0) begin
        expect_issue("same-tile op on a load that hit", a_serial, issue_of(load_serial) + 1);
        expect_issue("same-tile op on a speculative op", b_serial, issue_of(a_serial) + 1);
        expect_issue("remote op on a load that hit", a7_serial, issue_of(load7_serial) + 4);
        expect_issue("remote op on a speculative op", b7_serial, issue_of(a7_serial) + 4);
        expect_issue("local op on a remote speculative op", c7_serial, issue_of(b7_serial) + 1);
      end else begin
        int chain [5] = '{a_serial, b_serial, a7_serial, b7_serial, c7_serial};
        foreach (chain[n])
          if (model.issue_count(index_of(chain[n])) < 2)
            fail($sformatf("op %0d, issued %0d time(s), was not replayed after its load missed",
                           chain[n], model.issue_count(index_of(chain[n]))));
      end
    end

    // Loads that take their address from loads
    $display("[%0d] loads: load to load chains", cycle);
    add_op(3, 1'b1, const_tag(0), -1, -1, 1, serial, tag);
    miss_plan[serial] = PLAN_HIT;
    add_op(7, 1'b1, tag, -1, -1, 1, serial, tag);
    miss_plan[serial] = PLAN_HIT;
    add_op(2, 1'b0, tag, -1, -1, 1, serial, dst);
    send_group();
    add_op(3, 1'b1, const_tag(1), -1, -1, 1, serial, tag);
    miss_plan[serial] = 15;
    add_op(3, 1'b1, tag, -1, -1, 1, serial, tag);
    miss_plan[serial] = 6;
    add_op(4, 1'b0, tag, -1, -1, 1, serial, dst);
    send_group();
    add_op(7, 1'b1, const_tag(2), -1, -1, 1, serial, tag);
    miss_plan[serial] = PLAN_HIT;
    add_op(6, 1'b0, tag, -1, -1, 1, serial, tag);
    add_op(3, 1'b1, tag, const_tag(3), -1, 1, serial, tag);
    miss_plan[serial] = PLAN_HIT;
    add_op(5, 1'b0, tag, -1, -1, 1, serial, dst);
    send_group();
    add_op(7, 1'b1, const_tag(3), -1, -1, 1, serial, tag);
    miss_plan[serial] = 20;
    add_op(7, 1'b1, tag, -1, -1, 1, serial, tag);
    miss_plan[serial] = PLAN_HIT;
    add_op(7, 1'b0, tag, -1, -1, 1, serial, dst);
    send_group();
    drain(400);

    // A load whose address comes from a speculative op waits for its confirmation. The head reads
    // S's speculative bit before the bin clear, so X is selected one cycle after the bin's death.
    $display("[%0d] sequence load on a speculative source: load X waits for S to be confirmed", cycle);
    begin
      int h_serial;
      int s_serial;
      int x_serial;
      int x_expected;
      add_op(7, 1'b1, const_tag(2), -1, -1, 1, h_serial, tag);
      miss_plan[h_serial] = PLAN_HIT;
      add_op(6, 1'b0, tag, -1, -1, 1, s_serial, tag);
      add_op(3, 1'b1, tag, const_tag(3), -1, 1, x_serial, tag);
      miss_plan[x_serial] = PLAN_HIT;
      send_group();
      drain(200);
      x_expected = model.bin_death(issue_of(h_serial)) + LOCAL_CYCLES;
      if (!spec_of(s_serial))
        fail($sformatf("load on a speculative source: S issued at %0d without iss_spec", issue_of(s_serial)));
      else if (issue_of(x_serial) != x_expected)
        fail($sformatf("load on a speculative source: load X issued at %0d, expected %0d, one cycle after the death of the bin of load H at %0d (S released at %0d)",
                       issue_of(x_serial), x_expected, issue_of(h_serial), final_of(s_serial)));
      else
        $display("[%0d] load on a speculative source: H issued at %0d, S issued at %0d, released at %0d, load X issued at %0d",
                 cycle, issue_of(h_serial), issue_of(s_serial), final_of(s_serial), issue_of(x_serial));
    end

    // Two loads of one bin, one missing and one hitting
    $display("[%0d] sequence hit and miss in one bin: the hit load's wakeups arrive in the miss's drop window", cycle);
    for (int rep = 0; rep < 16; rep++) begin
      int gap = 7 + rep % 4;
      int miss_serial;
      int hit_serial;
      int a_serial;
      int c_serial;
      int g_serial;
      wait_cycle(cycle + 5 * (rep % 4));
      add_op(3, 1'b1, const_tag(rep), -1, -1, 1, miss_serial, tag);
      miss_plan[miss_serial] = 30;
      add_op(2, 1'b0, tag, -1, -1, 1, serial, dst);
      send_group();
      idle(gap - 1);
      add_op(3, 1'b1, const_tag(rep + 1), -1, -1, 1, hit_serial, tag);
      miss_plan[hit_serial] = PLAN_HIT;
      add_op(1, 1'b0, tag, -1, -1, 1, a_serial, a_tag);
      add_op(3, 1'b0, tag, -1, -1, 1, serial, dst);
      add_op(5, 1'b0, a_tag, -1, -1, 1, c_serial, dst);
      add_op(6, 1'b0, tag, a_tag, -1, 1, g_serial, dst);
      send_group();
      idle(14 + 3 * (rep % 8));
      wait_issue("hit and miss in one bin", g_serial, 60);

      // Dependents of the hit load in other tiles are never squashed and never wait for the fill
      expect_issue("hit and miss in one bin: remote op on the hit load", a_serial, issue_of(hit_serial) + REMOTE_CYCLES);
      expect_issue("hit and miss in one bin: remote op on it", c_serial, issue_of(a_serial) + REMOTE_CYCLES);
      expect_issue("hit and miss in one bin: remote op on both", g_serial, issue_of(a_serial) + REMOTE_CYCLES);
      if (issues_of(a_serial) != 1 || issues_of(c_serial) != 1 || issues_of(g_serial) != 1)
        fail($sformatf("hit and miss in one bin: dependents of the hit load issued %0d, %0d and %0d times",
                       issues_of(a_serial), issues_of(c_serial), issues_of(g_serial)));
      $display("[%0d] hit and miss in one bin: miss load at %0d, hit load at %0d", cycle,
               issue_of(miss_serial), issue_of(hit_serial));
    end
    drain(400);

    // Speculative ops that fill a shadow buffer, released all at once by a gate
    $display("[%0d] sequence shadow buffer full: speculative ops of tile 7 wait for a release", cycle);
    gate_load(3, gate_serial, gate_tag);
    send_group();
    add_op(7, 1'b1, gate_tag, -1, -1, 1, load7_serial, load7_tag);
    miss_plan[load7_serial] = PLAN_HIT;
    for (int n = 0; n < 20; n++)
      add_op(7, 1'b0, load7_tag, const_tag(n), -1, 1, shadow_serial[n], dst);
    for (int n = 0; n < 16; n++)
      add_op(6, 1'b0, load7_tag, -1, -1, 1, serial, dst);
    add_op(7, 1'b1, const_tag(1), -1, -1, 1, serial, dst);
    send_group();
    idle(40);
    model.clear_peaks();
    open_gate(gate_serial);
    drain(400);
    expect_issue("first speculative op behind a load", shadow_serial[0], issue_of(load7_serial) + 1);
    for (int n = 1; n < iq_reference::SHADOW_DEPTH; n++)
      expect_issue("speculative op into the shadow buffer", shadow_serial[n], issue_of(shadow_serial[n - 1]) + 1);
    if (model.spec_peak[7] != iq_reference::SHADOW_DEPTH)
      fail($sformatf("shadow buffer of tile 7 peaked at %0d unreleased ops, expected %0d",
                     model.spec_peak[7], iq_reference::SHADOW_DEPTH));
    begin
      int first_release = NEVER_CYCLE;
      for (int n = 0; n < iq_reference::SHADOW_DEPTH; n++)
        if (final_of(shadow_serial[n]) != NEVER_CYCLE && (first_release == NEVER_CYCLE || final_of(shadow_serial[n]) < first_release))
          first_release = final_of(shadow_serial[n]);
      if (first_release == NEVER_CYCLE)
        fail("shadow buffer full: no speculative op of tile 7 was released");
      else if (issue_of(shadow_serial[iq_reference::SHADOW_DEPTH]) < first_release - 1 ||
               issue_of(shadow_serial[iq_reference::SHADOW_DEPTH]) > first_release + 3)
        fail($sformatf("shadow buffer full: op %0d issued at %0d, the first release of tile 7 came at %0d",
                       shadow_serial[iq_reference::SHADOW_DEPTH], issue_of(shadow_serial[iq_reference::SHADOW_DEPTH]),
                       first_release));
      else
        $display("[%0d] shadow buffer full: op %0d held until %0d, first release at %0d", cycle,
                 shadow_serial[iq_reference::SHADOW_DEPTH], issue_of(shadow_serial[iq_reference::SHADOW_DEPTH]), first_release);
    end

    // A W0 head woken by a fill must stay
    $display("[%0d] loads: head woken by a fill", cycle);
    gate_load(3, long_serial, long_tag);
    gate_load(7, short_serial, short_tag);
    send_group();
    for (int n = 0; n < 2 * iq_reference::WINDOW_DEPTH + 3; n++) begin
      add_op(0, 1'b0, long_tag, -1, -1, 1, serial, dst);
      send_group();
    end
    idle(40);
    add_op(0, 1'b0, short_tag, -1, -1, 1, x3_serial, dst);
    send_group();
    x3_dispatch = cycle - 1;
    if (!fill_manual(short_serial, x3_dispatch + 2))
      fail("fill scenario: the short load had not missed");
    repeat (30) idle(1);
    if (issue_of(x3_serial) <= x3_dispatch + 2 || issue_of(x3_serial) > x3_dispatch + 2 + 7)
      fail($sformatf("W0 head woken by a fill at %0d issued at %0d, expected by %0d",
                     x3_dispatch + 2, issue_of(x3_serial), x3_dispatch + 2 + 7));
    else
      $display("[%0d] W0 head woken by a fill at %0d issued at %0d", cycle, x3_dispatch + 2, issue_of(x3_serial));
    open_gate(long_serial);
    drain(400);

    // Replay protocol corner cases
    seq_miss_cycle_write();
    seq_squashed_wait();
    seq_epoch_edge_spec();
    seq_epoch_edge_miss();
    for (int tile = 0; tile < 8; tile++)
      for (int half = 0; half < 2; half++) begin
        seq_replay_order(tile, 1, 5, (tile + half) % 2, half ? 170 : 40);
        seq_replay_order(tile, 7, 4, (tile + half + 1) % 2, half ? 40 : 170);
        seq_replay_order(tile, 3, 10, (tile + half + 1) % 2, half ? 40 : 170);
        seq_replay_order(tile, 11, 4, (tile + half) % 2, half ? 170 : 40);
      end
    for (int tile = 0; tile < 8; tile++)
      seq_shadow_reuse(tile, tile % 2);
    seq_kill_sweep(12);
    seq_stale_spec();

    // Random mix with many misses
    $display("[%0d] loads: random mix", cycle);
    random_miss_percent = 40;
    random_fill_max = 30;
    random_traffic(400, 50, 40, 50);
    drain(600);

    expect_at_least("replays", model.count_replay, 10);
    expect_at_least("misses", load_misses, 20);
    expect_at_least("exact local checks", model.count_exact_local, 3);
    expect_at_least("exact remote checks", model.count_exact_remote, 3);
  endtask

  // All lanes at one tile behind long misses. At a depth of 8 a tile holds at most 48 slots
  // (four windows and the shadow buffer), so the slot free list of 64 never runs out here and
  // the W0 credits are the limit that stops the crossbar.
  bit gate_opened;
  int full_cycles;
  int one_tile_watch = -1;

  always @(cycle_done)
    if (one_tile_watch >= 0 && model.spec_open[one_tile_watch] >= SHADOW_DEPTH &&
        model.waiting(one_tile_watch) >= 4 * WINDOW_DEPTH && disp_ready !== 1'b1)
      full_cycles++;

  task automatic test_one_tile();
    int serial;
    int dst;
    int gate_serial [3];
    int gate_tag [3];
    int low_before;

    for (int round = 0; round < 2; round++) begin
      int tile = round ? 0 : 3;
      int load_tile = round ? 7 : 3;
      $display("[%0d] sequence one tile: all lanes at tile %0d, shadow buffer full of squashed ops", cycle, tile);
      model.clear_peaks();
      full_cycles = 0;
      one_tile_watch = tile;

      // Speculative ops squashed by three misses fill the shadow buffer until the fills
      for (int n = 0; n < 3; n++) begin
        gate_load(load_tile, gate_serial[n], gate_tag[n]);
        send_group();
        for (int g = 0; g < 2; g++) begin
          for (int i = 0; i < 5; i++)
            add_op(tile, 1'b0, gate_tag[n], const_tag(i), -1, 1, serial, dst);
          send_group();
        end
        idle(12);
      end

      // Open the gates from a side process, since dispatch stalls until they are open
      low_before = ready_low_cycles;
      gate_opened = 0;
      fork
        begin
          repeat (200) @(cycle_done);
          if (ready_low_cycles - low_before < 50)
            fail($sformatf("disp_ready fell for only %0d cycles with tile %0d full", ready_low_cycles - low_before, tile));
          for (int n = 0; n < 3; n++)
            open_gate(gate_serial[n]);
          gate_opened = 1;
        end
      join_none
      for (int g = 0; g < 12; g++) begin
        for (int i = 0; i < 8; i++)
          add_op(tile, 1'b0, (i == 0 || g == 0) ? gate_tag[0] : dst, const_tag(i), -1, 1, serial, dst);
        send_group();
      end
      wait (gate_opened);
      drain(800);
      one_tile_watch = -1;
      expect_at_least($sformatf("peak open ops in tile %0d", tile), model.open_peak[tile], 4 * WINDOW_DEPTH + SHADOW_DEPTH);
      expect_at_least($sformatf("peak unreleased speculative ops in tile %0d", tile), model.spec_peak[tile], SHADOW_DEPTH);
      expect_at_least($sformatf("cycles with tile %0d's shadow buffer and windows full and dispatch stopped", tile), full_cycles, 50);
    end
  endtask

  // Core reset alone, in mid-traffic
  task automatic test_reset_core();
    bit [31:0] data;
    bit error;
    random_miss_percent = 25;
    random_fill_max = 30;
    model.allow_bad_load = 1;
    bad_load_percent = 2;
    fork
      random_traffic(700, 60, 30, 40);
    join_none
    repeat (150) @(cycle_done);
    apb_read(ADDR_ERROR_STATUS, data, error);
    stop_offenders();
    apb_read(ADDR_ERROR_STATUS, data, error);
    if (error || data[1:0] != 2'b11)
      fail($sformatf("reset_core: offending loads in the traffic left ERROR_STATUS at %08h, PSLVERR %0d, without OVERFLOW",
                     data, error));

    $display("[%0d] reset_core: rst_n low", cycle);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_expect_read("STATUS in core reset", ADDR_STATUS, 32'h1, 32'h1F, 1'b0);
    apb_expect_read("ERROR_STATUS in core reset", ADDR_ERROR_STATUS, 32'h0, 32'h0, 1'b1);
    apb_expect_read("MBIST_RESULT in core reset", ADDR_MBIST_RESULT, 32'h0, 32'h0, 1'b1);
    apb_expect_write("MBIST_CONTROL in core reset", ADDR_MBIST_CONTROL, 32'h1, 4'hF, 1'b1);
    apb_expect_read("DISPATCH_THROTTLE in core reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'h0, 1'b1);
    apb_expect_write("DISPATCH_THROTTLE in core reset", ADDR_DISPATCH_THROTTLE, 32'h5, 4'hF, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%0d] reset_core: rst_n high, dispatch held and APB access at once", cycle);
    apb_read(ADDR_ERROR_STATUS, data, error);
    if (!error && data != 32'h0)
      fail($sformatf("ERROR_STATUS just after core reset reads %08h", data));
    repeat (2) @(posedge pclk);
    apb_expect_read("STATUS after core reset", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
    apb_expect_read("MBIST_RESULT after core reset", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
    apb_expect_read("DISPATCH_THROTTLE after core reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_read("OVERFLOW cleared by a core reset in traffic", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    wait (!traffic_busy);
    drain(800);
    for (int early = 1; early >= 0; early--)
      for (int access = FIRST_ID; access <= FIRST_CLEAR; access++)
        seq_error_core_reset(access, early != 0);
    model.allow_bad_load = 0;
    seq_reset_stale_request();
    throttle_core_reset(7, 1'b0, 1'b1);
    throttle_core_reset(12, 1'b1, 1'b1);
    throttle_core_reset(10, 1'b0, 1'b0);
    throttle_core_reset(9, 1'b1, 1'b0);
  endtask

  // Core reset with OVERFLOW set, then one access in the first pclk cycle after rst_n rises. With
  // early set rst_n rises one clk cycle before a pclk edge, so a core register access lands while
  // CORE_RESET still reads 1 and must end with PSLVERR and no effect. Otherwise it crosses and
  // the core serves it once it has settled. Before a clear is served, two offenders taken after
  // the reset set OVERFLOW again, so that the clear shows whether it took effect.
  localparam int FIRST_ID = 0;
  localparam int FIRST_READ = 1;
  localparam int FIRST_CLEAR = 2;

  task automatic seq_error_core_reset(input int access, input bit early);
    bit [31:0] data;
    bit error;
    bit [31:0] status;
    bit status_error;
    bit [31:0] expected;
    int at_once;
    int waits;
    int polls = 0;
    int offender_take = NEVER_CYCLE;
    bit offenders_done = 0;
    string what = access == FIRST_ID ? "ID read" : access == FIRST_READ ? "ERROR_STATUS read" : "ERROR_STATUS clear";

    $display("[%0d] sequence core reset with OVERFLOW set, %s in the first pclk cycle after it, rst_n %s", cycle, what,
             early ? string'("just before a pclk edge") : string'("just after a pclk edge"));
    idle(4);
    send_offender(0, 1);
    send_offender(2, 3);
    idle(12);
    apb_expect_read("OVERFLOW before a core reset", ADDR_ERROR_STATUS, error_word(0, 1, 1), 32'hFFFF_FFFF, 1'b0);

    // Core register accesses in the reset only before the ID pulses, so that no request made in
    // the reset is still waiting when the access after it begins
    #(period_ns * 0.4);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_expect_read("ID in core reset", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    at_once = apb_waits;
    if (access == FIRST_ID) begin
      apb_expect_read("ERROR_STATUS in core reset", ADDR_ERROR_STATUS, 32'h0, 32'h0, 1'b1);
      apb_expect_write("ERROR_STATUS clear in core reset", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b1);
      if (apb_waits != at_once)
        fail($sformatf("ERROR_STATUS in core reset: the clear waited %0d pclk cycles, an ID read %0d", apb_waits, at_once));
    end

    if (early) begin
      @(negedge pclk);
      #(5.0 - period_ns);
    end else
      @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    if (access == FIRST_CLEAR)
      fork
        begin
          send_offender(4, 0);
          send_offender(6, 5);
          offender_take = accept_cycle;
          offenders_done = 1;
        end
      join_none
    else
      offenders_done = 1;

    case (access)
      FIRST_ID:   apb_read(ADDR_ID, data, error);
      FIRST_READ: apb_read(ADDR_ERROR_STATUS, data, error);
      default:    apb_write(ADDR_ERROR_STATUS, 32'h1, 4'h1, error);
    endcase
    waits = apb_waits;
    apb_read(ADDR_STATUS, status, status_error);
    $display("[%0d] core reset: %s waited %0d pclk cycles (%0d in reset), PSLVERR %0d, data %08h, STATUS then %08h", cycle,
             what, waits, at_once, error, data, status);

    // The path taken decides the outcome
    if (access == FIRST_ID) begin
      if (error || data != ID_VALUE)
        fail($sformatf("ID read in the first pclk cycle after a core reset gave %08h, PSLVERR %0d", data, error));
    end else begin
      if (waits == at_once && !error)
        fail($sformatf("core reset: %s answered by the APB side, as while CORE_RESET reads 1, without PSLVERR", what));
      else if (waits != at_once && error)
        fail($sformatf("core reset: %s crossed to the core after CORE_RESET cleared and ended with PSLVERR", what));
      if (status[0] && !error)
        fail($sformatf("core reset: %s served, though STATUS read after it still showed CORE_RESET", what));
      if (early != error)
        fail($sformatf("core reset: %s lost its timing, PSLVERR %0d with rst_n rising %s a pclk edge", what, error,
                       early ? string'("just before") : string'("just after")));
      if (access == FIRST_READ && data != 32'h0)
        fail($sformatf("ERROR_STATUS read in the first pclk cycle after a core reset gave %08h with PSLVERR %0d", data, error));
    end

    // ERROR_STATUS once the core has settled
    while (status[0] && polls < 20) begin
      apb_read(ADDR_STATUS, status, status_error);
      polls++;
    end
    wait (offenders_done);
    idle(12);
    expected = 32'h0;
    if (access == FIRST_CLEAR) begin
      if (offender_take + 1 >= apb_request_cycle + SERVE_EDGE)
        fail($sformatf("core reset: offenders after it lost their timing, the last recorded at edge %0d, the clear's request at %0d",
                       offender_take + 1, apb_request_cycle));
      if (error)
        expected = error_word(4, 0, 1);
    end
    apb_expect_read($sformatf("ERROR_STATUS after a core reset with the %s in its first pclk cycle", what), ADDR_ERROR_STATUS,
                    expected, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
    drain(200);
  endtask

  // A core-side read whose request rises just after the core enters reset stays unanswered by the
  // core, so the APB side ends it with PSLVERR and leaves the request up. The core answers that
  // stale request with an error once it leaves reset. A read made just after the reset must wait
  // for that answer and then get its own.
  task automatic seq_reset_stale_request();
    bit [31:0] data;
    bit error;
    bit first_done = 0;
    realtime first_start;
    realtime first_end;

    $display("[%0d] sequence core reset under a waiting request", cycle);
    idle(4);

    // Raise the request one pclk cycle after the core reset, before the APB side has seen it
    first_start = $realtime;
    fork
      begin
        apb_read(ADDR_MBIST_RESULT, data, error);
        first_end = $realtime;
        if (!error)
          fail("MBIST_RESULT read during the core reset completed without PSLVERR");
        first_done = 1;
      end
    join_none
    @(posedge pclk);
    #2.0;
    rst_n = 1'b0;
    wait (first_done);
    if (first_end - first_start < 60.0)
      fail($sformatf("core reset under a waiting request lost its timing: the read took only %0.1f ns",
                     first_end - first_start));
    repeat (16) @(cycle_done);

    // Release the core and read at once. The read reaches the APB side after it has seen the
    // release and before the core answers the stale request.
    @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    apb_expect_read("MBIST_RESULT with a stale request", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
    apb_expect_read("STATUS after a stale request", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
    repeat (20) @(cycle_done);
    if (disp_ready !== 1'b1)
      fail("disp_ready low after the core reset under a waiting request");
  endtask

  // Outcomes that an APB reset in a GAP write aims at
  localparam int AIM_EITHER = 0;
  localparam int AIM_OLD = 1;
  localparam int AIM_WRITTEN = 2;

  // APB reset with OVERFLOW set, then an ERROR_STATUS read or clear in its first pclk cycle
  task automatic seq_error_apb_reset(input bit clear);
    string what = clear ? "clear" : "read";

    $display("[%0d] sequence APB reset with OVERFLOW set, ERROR_STATUS %s in the first pclk cycle after it", cycle, what);
    idle(4);
    send_offender(1, 4);
    send_offender(5, 6);
    idle(12);
    apb_expect_read("OVERFLOW before an APB reset", ADDR_ERROR_STATUS, error_word(1, 4, 1), 32'hFFFF_FFFF, 1'b0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    if (clear) begin
      apb_expect_write("ERROR_STATUS clear in the first pclk cycle after an APB reset", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
      apb_expect_read("ERROR_STATUS after a clear in the first pclk cycle after an APB reset", ADDR_ERROR_STATUS, 32'h0,
                      32'hFFFF_FFFF, 1'b0);
    end else begin
      apb_expect_read("OVERFLOW kept through an APB reset, read in its first pclk cycle", ADDR_ERROR_STATUS,
                      error_word(1, 4, 1), 32'hFFFF_FFFF, 1'b0);
      apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
    end
    $display("[%0d] APB reset: ERROR_STATUS %s after it waited %0d pclk cycles", cycle, what, apb_waits);
    drain(200);
  endtask

  // APB reset alone, in mid-traffic
  task automatic test_reset_apb();
    bit [31:0] data;
    bit error;
    bit [31:0] kept;
    model.allow_bad_load = 1;
    bad_load_percent = 2;
    fork
      random_traffic(900, 60, 30, 40);
    join_none
    random_miss_percent = 20;
    repeat (100) @(cycle_done);
    apb_expect_read("ID", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    stop_offenders();
    apb_read(ADDR_ERROR_STATUS, kept, error);
    if (error || kept[1:0] != 2'b11)
      fail($sformatf("reset_apb: offending loads in the traffic left ERROR_STATUS at %08h, PSLVERR %0d, without OVERFLOW",
                     kept, error));

    // Reset the APB domain in the middle of a core-side access
    $display("[%0d] reset_apb: presetn low during a core-side access", cycle);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= ADDR_MBIST_RESULT;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    for (int n = 0; n < 8; n++) begin
      @(posedge pclk);
      if (n >= 3 && apb_pready !== 1'b0)
        fail($sformatf("PREADY %b while the APB domain is in reset", apb_pready));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    $display("[%0d] reset_apb: presetn high, access at once", cycle);
    apb_expect_read("ID just after APB reset", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    apb_expect_read("MBIST_RESULT after APB reset", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
    apb_expect_read("STATUS after APB reset", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
    apb_expect_read("DISPATCH_THROTTLE after APB reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_read("OVERFLOW kept through an APB reset in traffic", ADDR_ERROR_STATUS, kept, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("ERROR_STATUS clear after APB reset", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
    apb_expect_read("ERROR_STATUS after APB reset", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    wait (!traffic_busy);
    drain(800);
    seq_error_apb_reset(1'b0);
    seq_error_apb_reset(1'b1);
    model.allow_bad_load = 0;
    throttle_apb_reset(5, 2);
    throttle_apb_abandon(0, AIM_OLD);
    throttle_apb_abandon(1, AIM_WRITTEN);
    for (int fall = 2; fall <= 8; fall++)
      throttle_apb_abandon(fall, AIM_EITHER);
  endtask

  // MBIST started during traffic
  bit mbist_watch = 0;
  bit mbist_running = 0;
  int mbist_rise = NEVER_CYCLE;
  int mbist_issues = 0;

  always @(cycle_done) begin
    if (mbist_watch && mbist_rise == NEVER_CYCLE && disp_ready === 1'b1)
      mbist_rise = cycle - 1;
    if (mbist_watch && mbist_running && mbist_rise == NEVER_CYCLE && iss_valid !== 8'h00)
      mbist_issues++;
  end

  task automatic test_mbist();
    bit [31:0] data;
    bit error;
    int start_cycle;
    int running_cycle = NEVER_CYCLE;
    int polls = 0;
    int dispatched_before;
    int ready_after;
    int mbist_offsets [5] = '{2, 11, 14, 15, 16};
    int race_gaps [4] = '{0, 1, 3, 15};
    max_cycles = 80000;
    random_miss_percent = 20;
    fork
      random_traffic(1400, 60, 30, 40);
    join_none
    repeat (150) @(cycle_done);

    $display("[%0d] mbist: START during traffic", cycle);
    apb_expect_write("MBIST START", ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
    start_cycle = cycle;
    repeat (6) @(cycle_done);
    mbist_watch = 1;
    do begin
      apb_read(ADDR_STATUS, data, error);
      polls++;
      if (error)
        fail("STATUS read failed during MBIST");
      if (data[1] && !data[4] && !data[2]) begin
        if (running_cycle == NEVER_CYCLE) begin
          running_cycle = cycle;
          mbist_running = 1;
          $display("[%0d] mbist: running", cycle);
        end
        if (polls % 8 == 0)
          apb_expect_write("MBIST START while busy", ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
      end
    end while (!data[2] && polls < 400);
    $display("[%0d] mbist: done %0d cycles after START, disp_ready rose at %0d, STATUS %08h",
             cycle, cycle - start_cycle, mbist_rise, data);
    if (data[4:1] != 4'b0010)
      fail($sformatf("STATUS at the end of MBIST is %08h, expected DONE alone", data));
    if (running_cycle == NEVER_CYCLE)
      fail("MBIST never seen running");
    else if (mbist_rise != NEVER_CYCLE && mbist_rise < running_cycle)
      fail($sformatf("disp_ready rose at %0d, before MBIST was seen running at %0d", mbist_rise, running_cycle));
    if (mbist_issues != 0)
      fail($sformatf("%0d cycles with an issue while MBIST ran", mbist_issues));
    mbist_running = 0;
    apb_expect_read("MBIST_RESULT", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
    apb_expect_read("MBIST_CONTROL reads zero", ADDR_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
    dispatched_before = model.op_count;

    // Traffic resumes at once, so disp_ready may already be low again for backpressure
    ready_after = 0;
    repeat (40) begin
      @(cycle_done);
      if (disp_ready === 1'b1)
        ready_after++;
    end
    if (mbist_rise == NEVER_CYCLE || ready_after == 0)
      fail("disp_ready did not rise again after MBIST finished");
    mbist_watch = 0;
    apb_expect_read("STATUS stays idle", ADDR_STATUS, 32'h4, 32'h1F, 1'b0);
    wait (!traffic_busy);
    if (model.op_count == dispatched_before)
      fail("traffic did not resume after MBIST");
    drain(800);
    seq_mbist_held_load();
    seq_mbist_dispatch_race();

    // Race a plain group at GAP 0 and at nonzero GAP values
    foreach (race_gaps[n])
      throttle_mbist_race(race_gaps[n]);
    throttle_set(0);
    seq_mbist_shift_hold();
    throttle_mbist_idle();
    foreach (mbist_offsets[n])
      throttle_mbist(mbist_offsets[n]);
  endtask

  // Offending loads
  function automatic bit [31:0] error_word(int tile, int lane, bit overflow);
    return {21'd0, 3'(lane), 1'b0, 3'(tile), 2'b00, overflow, 1'b1};
  endfunction

  task automatic send_offender(input int tile, input int lane);
    int serial;
    int dst;
    repeat (lane) skip_lane();
    add_op(tile, 1'b1, const_tag(lane), -1, -1, 1, serial, dst);
    send_group();
  endtask

  // Stop offending loads in the traffic. The group already staged may still hold one, so two
  // more groups are let through before ERROR_STATUS is taken as settled.
  task automatic stop_offenders();
    int last = accept_cycle;
    int taken = 0;
    bad_load_percent = 0;
    while (taken < 2 && traffic_busy) begin
      @(cycle_done);
      if (accept_cycle != last) begin
        taken++;
        last = accept_cycle;
      end
    end
    repeat (2) @(cycle_done);
  endtask

  // A second offender recorded up to two clk edges before or after the edge that serves an
  // ERROR_STATUS read or clear, with LOAD_TILE already set by a first one. Its group is taken one
  // edge before it is recorded, and the request rises one pclk period after the access phase
  // begins.
  task automatic seq_error_race();
    int offsets [5] = '{-2, -1, 0, 1, 2};
    int per_pclk = int'(10.0 / period_ns);
    int serial;
    int dst;
    int target;
    int served;
    bit [31:0] data;
    bit [31:0] expected;
    bit error;
    string what;

    for (int pass = 0; pass < 2; pass++)
      foreach (offsets[n]) begin
        bit clear = (pass == 1);
        string kind = clear ? "clear" : "read";
        if (offsets[n] == 0)
          what = $sformatf("ERROR_STATUS %s with a second offender at its edge", kind);
        else
          what = $sformatf("ERROR_STATUS %s with a second offender %0d edge%s %s it", kind,
                           offsets[n] < 0 ? -offsets[n] : offsets[n], (offsets[n] == 1 || offsets[n] == -1) ? "" : "s",
                           offsets[n] < 0 ? "before" : "after");
        $display("[%0d] sequence %s", cycle, what);
        send_offender(1, 0);
        idle(12);
        apb_expect_read("ERROR_STATUS with a first offender", ADDR_ERROR_STATUS, error_word(1, 0, 0), 32'hFFFF_FFFF, 1'b0);

        fork
          if (clear)
            apb_write(ADDR_ERROR_STATUS, 32'h1, 4'h1, error);
          else
            apb_read(ADDR_ERROR_STATUS, data, error);
          begin
            @(apb_enabled);
            target = apb_enable_cycle + per_pclk + SERVE_EDGE - 1 + offsets[n];
            skip_lane();
            skip_lane();
            add_op(5, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
            send_at(what, target);
          end
        join
        served = apb_request_cycle + SERVE_EDGE;
        if (accept_cycle + 1 - served != offsets[n])
          fail($sformatf("%s lost its timing: offender recorded at edge %0d, access served at %0d", what,
                         accept_cycle + 1, served));
        if (error)
          fail($sformatf("%s ended with PSLVERR", what));

        // A clear with the offender at its own edge keeps it as the new first error
        if (clear)
          expected = (offsets[n] < 0) ? 32'h0 : error_word(5, 2, 0);
        else begin
          expected = error_word(1, 0, offsets[n] < 0);
          if (data != expected)
            fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
          expected = error_word(1, 0, 1);
        end
        idle(12);
        apb_expect_read({what, ", read after it"}, ADDR_ERROR_STATUS, expected, 32'hFFFF_FFFF, 1'b0);
        apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
      end
  endtask

  // Registers, errors and the load protocol error
  task automatic test_apb();
    bit [11:0] unmapped [6] = '{12'h024, 12'h018, 12'h01C, 12'h100, 12'h7FC, 12'hFFC};
    int serial;
    int dst;

    $display("[%0d] apb: registers", cycle);
    apb_expect_read("ID", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("ID is read-only", ADDR_ID, 32'h0, 4'hF, 1'b1);
    apb_expect_read("ID after write", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    apb_expect_read("STATUS", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
    apb_expect_write("STATUS is read-only", ADDR_STATUS, 32'h1F, 4'hF, 1'b1);
    apb_expect_read("MBIST_CONTROL reads zero", ADDR_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("START with byte 0 masked", ADDR_MBIST_CONTROL, 32'h1, 4'hE, 1'b0);
    apb_expect_write("MBIST_CONTROL zero", ADDR_MBIST_CONTROL, 32'h0, 4'hF, 1'b0);
    repeat (20) @(cycle_done);
    apb_expect_read("STATUS after masked START", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
    if (disp_ready !== 1'b1)
      fail("disp_ready fell after a START write with its byte masked");
    apb_expect_read("MBIST_RESULT", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
    apb_expect_write("MBIST_RESULT is read-only", ADDR_MBIST_RESULT, 32'hFF, 4'hF, 1'b1);
    apb_expect_read("ERROR_STATUS", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_read("DISPATCH_THROTTLE", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("DISPATCH_THROTTLE all ones", ADDR_DISPATCH_THROTTLE, 32'hFFFF_FFF9, 4'hF, 1'b0);
    apb_expect_read("DISPATCH_THROTTLE reads GAP alone", ADDR_DISPATCH_THROTTLE, 32'h9, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("GAP with byte 0 masked", ADDR_DISPATCH_THROTTLE, 32'h3, 4'hE, 1'b0);
    apb_expect_read("GAP after a masked write", ADDR_DISPATCH_THROTTLE, 32'h9, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("GAP zero", ADDR_DISPATCH_THROTTLE, 32'h0, 4'h1, 1'b0);
    apb_expect_read("GAP zero", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
    foreach (unmapped[n]) begin
      apb_expect_read("unmapped read", unmapped[n], 32'h0, 32'h0, 1'b1);
      apb_expect_write("unmapped write", unmapped[n], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end

    // Loads for tiles without a load pipe
    $display("[%0d] apb: load protocol errors", cycle);
    model.allow_bad_load = 1;
    add_op(2, 1'b0, const_tag(0), -1, -1, 1, serial, dst);
    add_op(6, 1'b0, const_tag(0), -1, -1, 1, serial, dst);
    add_op(0, 1'b1, const_tag(1), -1, -1, 1, serial, dst);
    add_op(3, 1'b1, const_tag(1), -1, -1, 1, serial, dst);
    send_group();
    idle(20);
    apb_expect_read("ERROR_STATUS after a load to tile 0 lane 2", ADDR_ERROR_STATUS, 32'h0000_0201, 32'hFFFF_FFFF, 1'b0);
    skip_lane();
    skip_lane();
    skip_lane();
    skip_lane();
    skip_lane();
    skip_lane();
    add_op(5, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
    send_group();
    idle(20);
    apb_expect_read("OVERFLOW set by a second offender, TILE and LANE of the first kept", ADDR_ERROR_STATUS, 32'h0000_0203,
                    32'hFFFF_FFFF, 1'b0);
    apb_expect_write("DISPATCH_THROTTLE beside ERROR_STATUS", ADDR_DISPATCH_THROTTLE, 32'h1, 4'hF, 1'b0);
    apb_expect_read("ERROR_STATUS after a GAP write", ADDR_ERROR_STATUS, 32'h0000_0203, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("GAP zero", ADDR_DISPATCH_THROTTLE, 32'h0, 4'hF, 1'b0);
    apb_expect_write("ERROR_STATUS clear with byte 0 masked", ADDR_ERROR_STATUS, 32'h1, 4'hE, 1'b0);
    apb_expect_write("ERROR_STATUS write zero", ADDR_ERROR_STATUS, 32'h0, 4'hF, 1'b0);
    apb_expect_write("ERROR_STATUS write of OVERFLOW alone", ADDR_ERROR_STATUS, 32'h2, 4'hF, 1'b0);
    apb_expect_read("ERROR_STATUS and OVERFLOW not cleared", ADDR_ERROR_STATUS, 32'h0000_0203, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
    apb_expect_read("clear alone clears OVERFLOW, LOAD_TILE, TILE and LANE", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    add_op(3, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
    add_op(4, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
    add_op(7, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
    add_op(1, 1'b0, const_tag(2), -1, -1, 1, serial, dst);
    add_op(2, 1'b0, const_tag(2), -1, -1, 1, serial, dst);
    add_op(6, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
    send_group();
    idle(20);
    apb_expect_read("ERROR_STATUS records the oldest lane, one group sets no OVERFLOW", ADDR_ERROR_STATUS, 32'h0000_0141,
                    32'hFFFF_FFFF, 1'b0);
    apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'hF, 1'b0);
    add_op(3, 1'b1, const_tag(3), -1, -1, 1, serial, dst);
    add_op(7, 1'b1, const_tag(3), -1, -1, 1, serial, dst);
    send_group();
    idle(20);
    apb_expect_read("ERROR_STATUS after legal loads", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    seq_error_race();
    drain(200);
    model.allow_bad_load = 0;
    seq_throttle();
  endtask

  // Read ERROR_STATUS, and clear it now and then, while offending loads arrive
  task automatic error_poll();
    bit [31:0] data;
    bit error;
    int accesses = 0;
    int overflows = 0;
    wait (traffic_busy);
    while (traffic_busy) begin
      repeat ($urandom_range(6)) @(posedge pclk);
      if ($urandom_range(3) == 0)
        apb_write(ADDR_ERROR_STATUS, {31'($urandom), 1'b1}, 4'($urandom_range(15)) | 4'h1, error);
      else begin
        apb_read(ADDR_ERROR_STATUS, data, error);
        if (data[1])
          overflows++;
      end
      if (error)
        fail("ERROR_STATUS access in random traffic ended with PSLVERR");
      accesses++;
    end
    $display("[%0d] random: %0d ERROR_STATUS accesses, %0d reads with OVERFLOW", cycle, accesses, overflows);
    if (overflows == 0)
      fail("random: no ERROR_STATUS read showed OVERFLOW, so the offending loads never overlapped");
  endtask

  bit poll_done;

  task automatic test_random();
    bit [31:0] data;
    bit error;
    random_miss_percent = 30;
    random_fill_max = 40;
    model.allow_bad_load = 1;
    bad_load_percent = 5;
    $display("[%0d] random: seed %0d", cycle, seed);

    // Poll beside the traffic without a joined fork, which the sign-off build of the bench cannot compile
    poll_done = 0;
    fork
      begin
        error_poll();
        poll_done = 1;
      end
    join_none
    random_traffic(2500, 70, 30, 40);
    wait (poll_done);
    drain(2000);
    apb_read(ADDR_ERROR_STATUS, data, error);
  endtask

  // SRAMs that the model makes faulty, from the plusargs it reads
  bit [7:0] stuck_rams = '0;
  bit [7:0] alias_rams = '0;

  function automatic int ram_number(string name);
    if (name.len() != 6 || name.substr(0, 4) != "u_ram" || name[5] < "0" || name[5] > "7")
      return -1;
    return name[5] - "0";
  endfunction

  function automatic void read_faults();
    string name;
    int stuck_bit = 45;
    int stuck_value = 0;
    if ($value$plusargs("ram_stuck=%s", name)) begin
      if (ram_number(name) < 0)
        fail($sformatf("+ram_stuck=%s names no payload SRAM", name));
      else
        stuck_rams[ram_number(name)] = 1;
      void'($value$plusargs("ram_stuck_bit=%d", stuck_bit));
      void'($value$plusargs("ram_stuck_value=%d", stuck_value));
      group.stuck_mask = 64'd1 << stuck_bit;
      group.stuck_bits = stuck_value[0] ? group.stuck_mask : 64'd0;
    end
    if ($value$plusargs("ram_alias=%s", name)) begin
      if (ram_number(name) < 0)
        fail($sformatf("+ram_alias=%s names no payload SRAM", name));
      else
        alias_rams[ram_number(name)] = 1;
    end
  endfunction

  // Run MBIST on a block with faulty SRAMs and expect FAIL on exactly those. An SRAM whose
  // words alias corrupts payloads once its tile holds slots 32 and up, so its tile gets no
  // traffic. A stuck data bit is matched by the payloads, so that tile keeps its traffic.
  task automatic mbist_expect(input string what, input bit [7:0] expected);
    bit [31:0] data;
    bit error;
    int polls = 0;
    int start_cycle = cycle;
    apb_expect_write({what, ": START"}, ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
    do begin
      apb_read(ADDR_STATUS, data, error);
      polls++;
    end while (!data[2] && polls < 400);
    $display("[%0d] %s: done %0d cycles after START, STATUS %08h", cycle, what, cycle - start_cycle, data);
    if (data[4:1] != {1'b0, expected != 8'h00, 2'b10})
      fail($sformatf("%s: STATUS %08h, expected DONE with MBIST_FAIL %0d", what, data, expected != 8'h00));
    apb_read(ADDR_MBIST_RESULT, data, error);
    $display("[%0d] %s: MBIST_RESULT %08h, faulty SRAMs %02h", cycle, what, data, expected);
    if (error || data != {24'h0, expected})
      fail($sformatf("%s: MBIST_RESULT %08h with PSLVERR %0d, expected %08h", what, data, error, {24'h0, expected}));
  endtask

  task automatic test_mbist_fault();
    bit [7:0] faulty = stuck_rams | alias_rams;
    int issued [8];
    int dispatched_before;
    if (faulty == 8'h00 || (faulty & 8'h0F) == 8'h00 || (faulty & 8'hF0) == 8'h00)
      fail($sformatf("mbist_fault: faulty SRAMs %02h, expected one in each row", faulty));
    avoid_tiles = alias_rams;
    random_miss_percent = 20;

    // Find the faults with traffic in flight
    $display("[%0d] mbist_fault: stuck bit in %02h, aliased words in %02h", cycle, stuck_rams, alias_rams);
    fork
      random_traffic(400, 60, 30, 40);
    join_none
    repeat (150) @(cycle_done);
    mbist_expect("MBIST with faulty SRAMs", faulty);
    wait (!traffic_busy);
    drain(800);

    // Resume traffic on every tile but those with aliased words
    dispatched_before = model.op_count;
    $display("[%0d] mbist_fault: traffic after the failed run", cycle);
    random_traffic(600, 60, 30, 40);
    drain(800);
    if (model.op_count == dispatched_before)
      fail("mbist_fault: no group dispatched after the failed run");
    for (int i = 0; i < 8; i++)
      issued[i] = 0;
    for (int k = dispatched_before; k < model.op_count; k++)
      if (model.op_issues[k] != 0)
        issued[model.op_tile[k]]++;
    for (int i = 0; i < 8; i++)
      if (avoid_tiles[i] ? issued[i] != 0 : issued[i] == 0)
        fail($sformatf("mbist_fault: tile %0d issued %0d ops after the failed run", i, issued[i]));

    // Repeat the run
    mbist_expect("second MBIST with faulty SRAMs", faulty);
    idle(20);
    if (disp_ready !== 1'b1)
      fail("mbist_fault: disp_ready low after the second run");
  endtask

  // A tile holds at most SLOT_BOUND slots, its four windows full and its shadow buffer full.
  // The W0 credits then stop the crossbar with 16 slots still free, and further ops for the
  // tile wait in the group buffer, one op a group here, until disp_ready falls.
  localparam int SLOT_BOUND = 4 * WINDOW_DEPTH + SHADOW_DEPTH;
  localparam int BOUND_TILE = 5;
  localparam int BOUND_QUEUED = 4;  // one op in each group buffer entry
  localparam int BOUND_HOLD_CYCLES = 150;

  int bound_watch = -1;
  int bound_issues = 0;
  int bound_releases = 0;
  int bound_ready = 0;

  always @(cycle_done)
    if (bound_watch >= 0) begin
      if (iss_valid[bound_watch] === 1'b1)
        bound_issues++;
      if (rel_valid[bound_watch] === 1'b1)
        bound_releases++;
      if (disp_ready === 1'b1)
        bound_ready++;
    end

  // Present the staged group for a limited time, and take it back if it was not accepted
  task automatic offer_group(input int limit, output bit taken);
    int waited = 0;
    group.pack();
    disp_tile <= group.disp_tile;
    disp_load <= group.disp_load;
    disp_dst_valid <= group.disp_dst_valid;
    disp_dst_tag <= group.disp_dst_tag;
    disp_payload <= group.disp_payload;
    disp_src_valid <= group.disp_src_valid;
    disp_src_tag <= group.disp_src_tag;
    disp_valid <= group.disp_valid;
    do begin
      @(cycle_done);
      waited++;
    end while (!group_accepted && waited < limit);
    taken = group_accepted;
    disp_valid <= '0;
    group.clear();
  endtask

  task automatic test_slot_bound();
    int tile = BOUND_TILE;
    int serial;
    int dst;
    int gate_serial [4];
    int gate_tag [4];
    int sent [$];
    int owner [64];
    int queued_first;
    int open_cycle;
    bit taken;

    for (int round = 0; round < 2; round++) begin
      $display("[%0d] slot_bound: round %0d, tile %0d filled to %0d slots", cycle, round, tile, SLOT_BOUND);
      sent.delete();

      // Fill the shadow buffer with speculative ops that misses squash
      for (int n = 0; n < 4; n++) begin
        gate_load(7, gate_serial[n], gate_tag[n]);
        send_group();
        for (int i = 0; i < 8; i++) begin
          add_op(tile, 1'b0, gate_tag[n], const_tag(i), -1, 1, serial, dst);
          send_group();
          sent.push_back(serial);
        end
        idle(12);
      end
      if (model.spec_open[tile] != SHADOW_DEPTH)
        fail($sformatf("slot_bound lost its timing: %0d squashed ops in tile %0d, expected a full shadow buffer of %0d",
                       model.spec_open[tile], tile, SHADOW_DEPTH));

      // Fill the windows with blocked ops until dispatch stops
      taken = 1;
      while (taken) begin
        add_op(tile, 1'b0, gate_tag[0], const_tag(sent.size()), -1, 1, serial, dst);
        offer_group(100, taken);
        if (taken)
          sent.push_back(serial);
        if (sent.size() > SLOT_BOUND + 8)
          break;
      end
      $display("[%0d] slot_bound: tile %0d took %0d ops, %0d unissued and %0d squashed, before dispatch stopped",
               cycle, tile, sent.size(), model.waiting(tile), model.spec_open[tile]);
      if (sent.size() != SLOT_BOUND + BOUND_QUEUED)
        fail($sformatf("slot_bound: dispatch took %0d ops for tile %0d, expected %0d in the tile and %0d in the group buffer",
                       sent.size(), tile, SLOT_BOUND, BOUND_QUEUED));

      // Hold the tile at the bound
      bound_issues = 0;
      bound_releases = 0;
      bound_ready = 0;
      bound_watch = tile;
      repeat (BOUND_HOLD_CYCLES) @(cycle_done);
      bound_watch = -1;
      if (bound_issues != 0 || bound_releases != 0 || bound_ready != 0)
        fail($sformatf("slot_bound: in %0d cycles at the bound, port %0d issued %0d and released %0d times, disp_ready high %0d cycles",
                       BOUND_HOLD_CYCLES, tile, bound_issues, bound_releases, bound_ready));
      if (model.tile_open[tile].size() != sent.size())
        fail($sformatf("slot_bound: %0d ops open in tile %0d, %0d dispatched", model.tile_open[tile].size(), tile, sent.size()));

      // Drain and check that the ops held together had slots of their own
      open_cycle = cycle;
      for (int n = 0; n < 4; n++)
        open_gate(gate_serial[n]);
      drain(1000);
      for (int s = 0; s < 64; s++)
        owner[s] = -1;
      for (int n = 0; n < SLOT_BOUND; n++) begin
        int slot = model.op_slot[index_of(sent[n])];
        if (slot < 0 || slot > 63)
          fail($sformatf("slot_bound: op %0d has no slot", sent[n]));
        else if (owner[slot] >= 0)
          fail($sformatf("slot_bound: ops %0d and %0d held slot %0d of tile %0d together", owner[slot], sent[n], slot, tile));
        else
          owner[slot] = sent[n];
      end
      queued_first = NEVER_CYCLE;
      for (int n = SLOT_BOUND; n < sent.size(); n++)
        if (queued_first == NEVER_CYCLE || issue_of(sent[n]) < queued_first)
          queued_first = issue_of(sent[n]);
      $display("[%0d] slot_bound: %0d ops held %0d slots of their own, the queued ops issued from %0d, the gates opened at %0d",
               cycle, SLOT_BOUND, SLOT_BOUND, queued_first, open_cycle);
      if (queued_first <= open_cycle)
        fail($sformatf("slot_bound: a queued op issued at %0d, before the gates opened at %0d", queued_first, open_cycle));
    end
  endtask

  // Cut bypass: P waits at its W3 head for A, the result of X, which reads load L, so A arrives
  // with L's bin and P is selected with iss_spec high. Load M of the other pipe misses so that its
  // miss reaches the tiles in P's select cycle, and P's bypass is cut. D reads P and reaches its
  // W0 head in that cycle, with Y ready and without sources behind it. D is not being woken, so
  // it moves on and lets Y issue first, and it is selected on P's held write.
  task automatic seq_bypass_cut_move(input int tile, input int x_tile, input int load_tile);
    int start;
    int d_dispatch;
    int m_serial;
    int m_tag;
    int l_serial;
    int l_tag;
    int x_serial;
    int a_tag;
    int p_serial;
    int p_tag;
    int d_serial;
    int y_serial;
    int dst;
    int p_issue;
    bit planned = 1;

    $display("[%0d] sequence cut bypass: P in tile %0d selected with a miss, D reads P at its W0 head, Y behind D",
             cycle, tile);
    start = cycle + 8;
    d_dispatch = start + 2 + 2 * REMOTE_CYCLES;

    // Time the miss of M for P's select cycle
    add_op(10 - load_tile, 1'b1, const_tag(0), -1, -1, 1'b1, m_serial, m_tag);
    miss_plan[m_serial] = 20;
    send_at("cut bypass", start);

    // Chain L, X and P, with P waiting for A
    add_op(load_tile, 1'b1, const_tag(1), -1, -1, 1'b1, l_serial, l_tag);
    miss_plan[l_serial] = PLAN_HIT;
    add_op(x_tile, 1'b0, l_tag, -1, -1, 1'b1, x_serial, a_tag);
    add_op(tile, 1'b0, a_tag, -1, -1, 1'b1, p_serial, p_tag);
    send_at("cut bypass", start + 2);

    // Bring D to its W0 head in P's select cycle
    add_op(tile, 1'b0, p_tag, -1, -1, 1'b1, d_serial, dst);
    add_op(tile, 1'b0, -1, -1, -1, 1'b0, y_serial, dst);
    send_at("cut bypass", d_dispatch);
    drain(300);

    // Check the plan
    p_issue = issue_of(p_serial);
    $display("[%0d] cut bypass: M %0d, L %0d, X %0d, P %0d with iss_spec %0d, D dispatched %0d", cycle, issue_of(m_serial),
             issue_of(l_serial), issue_of(x_serial), p_issue, spec_of(p_serial), d_dispatch);
    if (issue_of(l_serial) != start + 2 + DISPATCH_CYCLES || issue_of(x_serial) != issue_of(l_serial) + REMOTE_CYCLES ||
        p_issue != issue_of(x_serial) + REMOTE_CYCLES || !spec_of(p_serial)) begin
      fail("cut bypass lost its timing: P must issue with iss_spec high on the wakeup of A, 8 cycles after L");
      planned = 0;
    end
    if (issue_of(m_serial) + MISS_APPLY_CYCLES != p_issue) begin
      fail($sformatf("cut bypass lost its timing: the miss of M issued at %0d is applied in cycle %0d, P selected in %0d",
                     issue_of(m_serial), issue_of(m_serial) + MISS_APPLY_CYCLES - SELECT_TO_PORT, p_issue - SELECT_TO_PORT));
      planned = 0;
    end
    if (d_dispatch + DISPATCH_CYCLES != p_issue) begin
      fail("cut bypass lost its timing: D does not reach its W0 head in P's select cycle");
      planned = 0;
    end

    // Check the order on the port
    $display("[%0d] cut bypass: P %0d, Y %0d, D %0d on port %0d", cycle, p_issue, issue_of(y_serial), issue_of(d_serial),
             tile);
    if (planned) begin
      expect_issue("cut bypass: Y, the W0 head once D has moved", y_serial, p_issue + LOCAL_CYCLES);
      expect_issue("cut bypass: D on P's held write", d_serial, p_issue + 2 * LOCAL_CYCLES);
    end
  endtask

  task automatic test_bypass_cut_move();
    seq_bypass_cut_move(2, 1, 3);
    seq_bypass_cut_move(5, 6, 7);
  endtask

  // Replay against wrapped ages: V reads load L of another tile, issues with iss_spec high and
  // is squashed by L's miss, and L's fill is held while a stream of independent ops goes to V's
  // tile, one a group. The fill comes a set number of cycles after the stream starts, and the
  // stream goes on after it. V is older than every op of the stream, so it must replay as soon as
  // it is ready. Short streams give the figure, and a stream of 400 cycles must match it.
  // A lone waiting entry is offered as replay head in two cycles of every three, so the short
  // stream is run with the fill at three cycles in a row and the latest replay is the figure.
  // The span hold is built into each tile, so the case runs with V in each tile in turn, and the
  // figure is taken for each because the fill comes from either load pipe. L is a load of tile 7
  // for V in tiles 3 to 6 and of tile 3 otherwise, so both pipes are used and V is not in L's tile.
  localparam int WRAP_SHORT = 60;
  localparam int WRAP_SHORT_AFTER = 20;
  localparam int WRAP_LONG = 400;
  localparam int WRAP_LONG_AFTER = 160;

  int wrap_taken;

  task automatic wrap_stream(input int tile, input int ops, ref int serial [$]);
    int one;
    int dst;
    for (int n = 0; n < ops; n++) begin
      add_op(tile, 1'b0, const_tag(n), -1, -1, 1'b0, one, dst);
      send_group();
      serial.push_back(one);
      wrap_taken = n + 1;
      if ((n + 1) % 100 == 0)
        $display("[%0d] age wrap: %0d stream ops taken by tile %0d", cycle, n + 1, tile);
    end
  endtask

  task automatic seq_replay_age_wrap(input int tile, input int load_tile, input int lead, input int after,
                                     output int delay, output int low);
    int l_serial;
    int l_tag;
    int v_serial;
    int dst;
    int start;
    int fill_cycle;
    int taken_at_fill = 0;
    int low_before;
    int missing = 0;
    int serial [$];

    $display("[%0d] sequence age wrap: V of tile %0d squashed by L of tile %0d, L filled %0d cycles into a stream of %0d ops",
             cycle, tile, load_tile, lead, lead + after);
    add_op(load_tile, 1'b1, const_tag(0), -1, -1, 1'b1, l_serial, l_tag);
    miss_plan[l_serial] = PLAN_MANUAL;
    add_op(tile, 1'b0, l_tag, -1, -1, 1'b1, v_serial, dst);
    send_group();
    wait_issue("age wrap load", l_serial, 60);
    wait_issue("age wrap V", v_serial, 60);
    wait_cycle(issue_of(l_serial) + LOAD_MISS_CYCLES + 1);
    if (!spec_of(v_serial))
      fail($sformatf("age wrap lost its timing: V of tile %0d issued without iss_spec", tile));

    // Stream with the fill at a set cycle
    start = cycle + 1;
    fill_cycle = start + lead;
    if (!fill_manual(l_serial, fill_cycle))
      fail($sformatf("age wrap: L of tile %0d did not miss", load_tile));
    low_before = ready_low_cycles;
    fork
      begin
        wait_cycle(fill_cycle);
        taken_at_fill = wrap_taken;
      end
    join_none
    wrap_taken = 0;
    wrap_stream(tile, lead + after, serial);
    wait_cycle(fill_cycle + 1);
    drain(600);

    // Check V and the stream
    delay = last_issue_of(v_serial) - fill_cycle;
    low = ready_low_cycles - low_before;
    $display("[%0d] age wrap: tile %0d took %0d stream ops by the fill at %0d, disp_ready low %0d cycles, V replayed at %0d, %0d cycles after the fill",
             cycle, tile, taken_at_fill, fill_cycle, low, last_issue_of(v_serial), delay);
    if (issues_of(v_serial) != 2)
      fail($sformatf("age wrap: V of tile %0d issued %0d times, expected one replay after the fill", tile,
                     issues_of(v_serial)));
    foreach (serial[n])
      if (issues_of(serial[n]) != 1)
        missing++;
    if (missing != 0)
      fail($sformatf("age wrap: %0d of %0d stream ops of tile %0d did not issue exactly once", missing, serial.size(),
                     tile));
  endtask

  task automatic test_replay_age_wrap();
    int figure;
    int delay;
    int low;
    int load_tile;

    for (int tile = 0; tile < 8; tile++) begin
      load_tile = (tile >= 3 && tile <= 6) ? 7 : 3;

      // Take the figure behind short streams
      figure = NEVER_CYCLE;
      for (int n = 0; n < 3; n++) begin
        seq_replay_age_wrap(tile, load_tile, WRAP_SHORT + n, WRAP_SHORT_AFTER, delay, low);
        if (delay > figure)
          figure = delay;
      end
      $display("[%0d] age wrap: V of tile %0d replayed at most %0d cycles after the fill behind %0d cycles of stream",
               cycle, tile, figure, WRAP_SHORT);

      // Match it behind the long stream
      seq_replay_age_wrap(tile, load_tile, WRAP_LONG, WRAP_LONG_AFTER, delay, low);
      if (low == 0)
        fail($sformatf("age wrap: the stream of %0d cycles to tile %0d never lowered disp_ready, so no span hold acted",
                       WRAP_LONG, tile));
      if (delay > figure)
        fail($sformatf("age wrap: V of tile %0d replayed %0d cycles after the fill behind a stream of %0d cycles, at most %0d behind one of %0d",
                       tile, delay, WRAP_LONG, figure, WRAP_SHORT));
      else
        $display("[%0d] age wrap: V of tile %0d replayed %0d cycles after the fill behind %0d cycles of stream, at most %0d behind %0d",
                 cycle, tile, delay, WRAP_LONG, figure, WRAP_SHORT);
    end
  endtask

  // Span hold behind an unready head: H reads load L of another tile and is dispatched once L's
  // miss has been applied, so it never issues early and waits as an unready head at W3 for L's
  // fill while a stream of independent ops, one a group, goes to its tile. Short streams give the
  // figure for H after the fill, and a stream of 400 cycles must match it. H stays live, so once
  // 95 stream ops have entered W0 its tile returns no W0 credit and disp_ready must fall. The
  // credits owed for the hold must all come back after it, and the tile must then take as many
  // blockers as it did before any hold.
  localparam int SPAN_DISTANCE = 96;
  localparam int GROUPS = 4;
  localparam int SPAN_SHORT = 60;
  localparam int SPAN_SHORT_AFTER = 20;
  localparam int SPAN_LONG = 400;
  localparam int SPAN_LONG_AFTER = 160;

  // Stream ops taken when disp_ready first falls. Each stream op is selected in its first cycle
  // at the W0 head, so the hold starts with only the 95th in W0 and the other WINDOW_DEPTH - 1
  // credits bring in as many more ops. Then disp_ready falls after three groups wait and a fourth
  // is taken, one op a group.
  localparam int SPAN_TAKEN = SPAN_DISTANCE - 1 + WINDOW_DEPTH - 1 + GROUPS;

  // Cycles from H on its port to the rise of disp_ready. H is live in the issue register in the
  // cycle after its select, so the hold ends two cycles after the select. The owed credits are
  // returned from then on, one a cycle, and each lets the crossbar pick three cycles after its
  // return, as after an entry leaves W0. The second pick leaves two group entries occupied, and
  // disp_ready is loaded high from that occupancy in the next cycle.
  localparam int SPAN_RISE = 2 + 1 + 3 + 2 - SELECT_TO_PORT;
  localparam int SPAN_RISE_LATE = 40;

  // Blockers taken by a tile whose W0 head waits for a held fill. Each unready head moves on until
  // W3 holds it, so W1 to W3 absorb 3 x WINDOW_DEPTH blockers, the W0 credits as many more, and
  // one blocker a group waits in each group buffer entry before dispatch stops.
  localparam int SPAN_CREDIT_OPS = 3 * WINDOW_DEPTH + WINDOW_DEPTH + GROUPS;
  localparam int SPAN_OFFER_CYCLES = 40;

  bit span_watch = 0;

  // Count the blockers a tile takes behind gate G of another tile, then fill G and drain
  task automatic span_credit_count(input int tile, input int load_tile, output int taken);
    int g_serial;
    int g_tag;
    int serial;
    int dst;
    bit accepted;

    // Send G and wait until its miss has been applied
    taken = 0;
    gate_load(load_tile, g_serial, g_tag);
    offer_group(SPAN_OFFER_CYCLES, accepted);
    if (!accepted) begin
      $display("[%0d] span hold: dispatch closed, tile %0d not measured", cycle, tile);
      return;
    end
    wait_issue("span hold gate", g_serial, 60);
    wait_cycle(issue_of(g_serial) - SELECT_TO_PORT + MISS_APPLY_CYCLES + 1);

    // Offer blockers, one a group, until dispatch stops
    accepted = 1;
    while (accepted && taken <= SPAN_CREDIT_OPS + WINDOW_DEPTH) begin
      add_op(tile, 1'b0, g_tag, -1, -1, 1'b0, serial, dst);
      offer_group(SPAN_OFFER_CYCLES, accepted);
      if (accepted)
        taken++;
    end
    $display("[%0d] span hold: tile %0d took %0d blockers behind G of tile %0d", cycle, tile, taken, load_tile);

    open_gate(g_serial);
    drain(600);
  endtask

  task automatic span_stream(input int tile, input int ops, ref int serial [$]);
    int one;
    int dst;
    for (int n = 0; n < ops; n++) begin
      add_op(tile, 1'b0, const_tag(n), -1, -1, 1'b0, one, dst);
      send_group();
      serial.push_back(one);
      if ((n + 1) % 100 == 0)
        $display("[%0d] span hold: %0d stream ops taken by tile %0d", cycle, n + 1, tile);
    end
  endtask

  task automatic seq_span_hold_head(input int tile, input int load_tile, input int lead, input int after,
                                    input int credits, output int delay, output int low, output int taken);
    int l_serial;
    int l_tag;
    int h_serial;
    int dst;
    int start;
    int fill_cycle;
    int low_before;
    int fall_cycle;
    int rise_cycle;
    int credits_after;
    int missing = 0;
    int serial [$];

    $display("[%0d] sequence span hold head: H of tile %0d waits for L of tile %0d, L filled %0d cycles into a stream of %0d ops",
             cycle, tile, load_tile, lead, lead + after);
    add_op(load_tile, 1'b1, const_tag(0), -1, -1, 1'b1, l_serial, l_tag);
    miss_plan[l_serial] = PLAN_MANUAL;
    send_group();
    wait_issue("span hold load", l_serial, 60);

    // Send H in the cycle after L's miss is applied
    add_op(tile, 1'b0, l_tag, -1, -1, 1'b1, h_serial, dst);
    send_at("span hold H", issue_of(l_serial) - SELECT_TO_PORT + MISS_APPLY_CYCLES + 1);

    // Stream with the fill at a set cycle, watching for the first fall of disp_ready and the rise after it
    start = cycle + 1;
    fill_cycle = start + lead;
    if (!fill_manual(l_serial, fill_cycle))
      fail($sformatf("span hold: L of tile %0d did not miss", load_tile));
    low_before = ready_low_cycles;
    fall_cycle = NEVER_CYCLE;
    rise_cycle = NEVER_CYCLE;
    span_watch = 1;
    fork
      begin
        while (span_watch && ready_low_cycles == low_before)
          @(cycle_done);
        if (ready_low_cycles != low_before) begin
          fall_cycle = ready_fall_cycle;
          while (span_watch && !ready_high &&
                 (issues_of(h_serial) == 0 || cycle <= issue_of(h_serial) + SPAN_RISE + SPAN_RISE_LATE))
            @(cycle_done);
          if (ready_high)
            rise_cycle = ready_rise_cycle;
          else if (span_watch)
            fail($sformatf("span hold: disp_ready still low %0d cycles after H of tile %0d on its port at %0d, expected high after %0d",
                           cycle - 1 - issue_of(h_serial), tile, issue_of(h_serial), SPAN_RISE));
        end
      end
    join_none
    span_stream(tile, lead + after, serial);
    wait_cycle(fill_cycle + 1);
    drain(600);
    span_watch = 0;
    @(cycle_done);

    // Count the stream ops taken before the fall
    taken = 0;
    foreach (serial[n])
      if (model.op_dispatch[index_of(serial[n])] < fall_cycle)
        taken++;
    if (fall_cycle != NEVER_CYCLE && fall_cycle >= fill_cycle)
      fail($sformatf("span hold: disp_ready first fell at %0d, after L's fill at %0d, so not while H of tile %0d waited",
                     fall_cycle, fill_cycle, tile));

    // Check H and the stream
    delay = issue_of(h_serial) - fill_cycle;
    low = ready_low_cycles - low_before;
    if (fall_cycle == NEVER_CYCLE)
      $display("[%0d] span hold: tile %0d, disp_ready stayed high, H issued at %0d, %0d cycles after the fill at %0d",
               cycle, tile, issue_of(h_serial), delay, fill_cycle);
    else
      $display("[%0d] span hold: tile %0d took %0d stream ops by the fall of disp_ready at %0d, low %0d cycles, H issued at %0d, %0d cycles after the fill at %0d",
               cycle, tile, taken, fall_cycle, low, issue_of(h_serial), delay, fill_cycle);
    if (issues_of(h_serial) != 1 || spec_of(h_serial))
      fail($sformatf("span hold: H of tile %0d issued %0d times, first with iss_spec %0d, expected once without it",
                     tile, issues_of(h_serial), spec_of(h_serial)));
    if (issues_of(h_serial) != 0 && delay <= 0)
      fail($sformatf("span hold: H of tile %0d issued at %0d, before L's fill at %0d", tile, issue_of(h_serial),
                     fill_cycle));
    foreach (serial[n])
      if (issues_of(serial[n]) != 1)
        missing++;
    if (missing != 0)
      fail($sformatf("span hold: %0d of %0d stream ops of tile %0d did not issue exactly once", missing, serial.size(),
                     tile));
    if (fall_cycle == NEVER_CYCLE)
      return;

    // Check the rise of disp_ready after H
    if (rise_cycle == issue_of(h_serial) + SPAN_RISE)
      $display("[%0d] span hold: disp_ready rose at %0d, %0d cycles after H of tile %0d on its port, as expected",
               cycle, rise_cycle, SPAN_RISE, tile);
    else if (rise_cycle != NEVER_CYCLE)
      fail($sformatf("span hold: disp_ready rose at %0d after the hold of tile %0d, expected %0d, %0d cycles after H on its port at %0d",
                     rise_cycle, tile, issue_of(h_serial) + SPAN_RISE, SPAN_RISE, issue_of(h_serial)));

    // Count the W0 credits again after the owed ones have come back
    span_credit_count(tile, load_tile, credits_after);
    if (credits_after != credits)
      fail($sformatf("span hold: tile %0d took %0d blockers after the hold and %0d before any hold, so its W0 credits changed by %0d",
                     tile, credits_after, credits, credits_after - credits));
    else
      $display("[%0d] span hold: tile %0d took %0d blockers after the hold, as before any hold", cycle, tile,
               credits_after);
  endtask

  task automatic test_span_hold_head();
    int figure;
    int delay;
    int low;
    int taken;
    int load_tile;
    int credits [8];

    // Count the W0 credits of every tile before any hold of this test
    for (int tile = 0; tile < 8; tile++) begin
      load_tile = (tile >= 3 && tile <= 6) ? 7 : 3;
      span_credit_count(tile, load_tile, credits[tile]);
      if (credits[tile] != SPAN_CREDIT_OPS)
        fail($sformatf("span hold: tile %0d took %0d blockers before any hold, expected %0d, %0d in W1 to W3, %0d on the W0 credits and %0d in the group buffer",
                       tile, credits[tile], SPAN_CREDIT_OPS, 3 * WINDOW_DEPTH, WINDOW_DEPTH, GROUPS));
    end

    for (int tile = 0; tile < 8; tile++) begin
      load_tile = (tile >= 3 && tile <= 6) ? 7 : 3;

      // Take the figure behind short streams, too short for the hold
      figure = NEVER_CYCLE;
      for (int n = 0; n < 3; n++) begin
        seq_span_hold_head(tile, load_tile, SPAN_SHORT + n, SPAN_SHORT_AFTER, credits[tile], delay, low, taken);
        if (low != 0)
          fail($sformatf("span hold: a stream of %0d ops to tile %0d held disp_ready low %0d cycles, although the hold needs %0d",
                         SPAN_SHORT + n + SPAN_SHORT_AFTER, tile, low, SPAN_DISTANCE - 1));
        if (delay > figure)
          figure = delay;
      end
      $display("[%0d] span hold: H of tile %0d issued at most %0d cycles after the fill behind %0d cycles of stream",
               cycle, tile, figure, SPAN_SHORT);

      // Match it behind the long stream and place the start of the hold
      seq_span_hold_head(tile, load_tile, SPAN_LONG, SPAN_LONG_AFTER, credits[tile], delay, low, taken);
      if (low == 0)
        fail($sformatf("span hold: the stream of %0d cycles to tile %0d never lowered disp_ready, so no span hold acted",
                       SPAN_LONG, tile));
      else if (taken != SPAN_TAKEN)
        fail($sformatf("span hold: tile %0d had taken %0d stream ops when disp_ready fell, expected %0d",
                       tile, taken, SPAN_TAKEN));
      else
        $display("[%0d] span hold: tile %0d had taken %0d stream ops when disp_ready fell, as expected",
                 cycle, tile, taken);
      if (delay > figure)
        fail($sformatf("span hold: H of tile %0d issued %0d cycles after the fill behind a stream of %0d cycles, at most %0d behind one of %0d",
                       tile, delay, SPAN_LONG, figure, SPAN_SHORT));
      else
        $display("[%0d] span hold: H of tile %0d issued %0d cycles after the fill behind %0d cycles of stream, at most %0d behind %0d",
                 cycle, tile, delay, SPAN_LONG, figure, SPAN_SHORT);
    end
  endtask

  // Replay that wakes a W0 head: R reads load L of another tile and is squashed by L's miss.
  // Readers of gate G fill W3 and W2 and leave U alone at the W1 head. A squashed entry is first
  // offered two cycles after its squash and then in two cycles of every three, so L is filled for
  // R to be ready in a cycle without a replay head, and R is selected as a replay in the next one
  // (cycle s). D reads only R and reaches its W0 head in s. D is being woken by R, so it stays and
  // issues one cycle after R. A D that moved on would sit behind U until G fills.
  localparam int REPLAY_FIRST_OFFER = 2;
  localparam int REPLAY_ROUND = 3;
  localparam int FILL_TO_READY = MISS_APPLY_CYCLES - SELECT_TO_PORT - LOAD_MISS_CYCLES + 1;

  task automatic seq_replay_wakes_head(input int tile, input int load_tile);
    int g_serial;
    int g_tag;
    int l_serial;
    int l_tag;
    int r_serial;
    int r_tag;
    int u_serial;
    int d_serial;
    int serial;
    int dst;
    int blockers [$];
    int start;
    int squash;
    int s;
    int fill_cycle;
    int d_dispatch;
    int open_cycle;
    int early = 0;
    bit planned = 1;

    $display("[%0d] sequence replay wakes head: R of tile %0d replays on the fill of L of tile %0d, D reads R at its W0 head",
             cycle, tile, load_tile);

    // Hold G so that its readers stay in the windows
    gate_load(load_tile, g_serial, g_tag);
    send_group();
    wait_issue("replay wakes head gate", g_serial, 100);
    wait_cycle(issue_of(g_serial) + LOAD_MISS_CYCLES + 4);

    // Issue R on the wakeup of L, ahead of L's miss
    start = cycle + 4;
    add_op(load_tile, 1'b1, const_tag(1), -1, -1, 1'b1, l_serial, l_tag);
    miss_plan[l_serial] = PLAN_MANUAL;
    send_at("replay wakes head", start);
    add_op(tile, 1'b0, l_tag, const_tag(2), -1, 1'b1, r_serial, r_tag);
    send_at("replay wakes head", start + REMOTE_CYCLES);
    wait_issue("replay wakes head R", r_serial, 40);
    if (issue_of(l_serial) != start + DISPATCH_CYCLES || issue_of(r_serial) != issue_of(l_serial) + REMOTE_CYCLES ||
        !spec_of(r_serial)) begin
      fail($sformatf("replay wakes head lost its timing: L issued at %0d, R at %0d with iss_spec %0d, expected %0d and %0d with iss_spec",
                     issue_of(l_serial), issue_of(r_serial), spec_of(r_serial), start + DISPATCH_CYCLES,
                     start + DISPATCH_CYCLES + REMOTE_CYCLES));
      planned = 0;
    end
    squash = issue_of(l_serial) - SELECT_TO_PORT + MISS_APPLY_CYCLES;
    wait_cycle(squash + 1);

    // Fill W3 and W2 and leave U at the W1 head
    for (int n = 0; n < 2 * WINDOW_DEPTH + 1; n++) begin
      add_op(tile, 1'b0, g_tag, const_tag(n), -1, 1'b0, serial, dst);
      blockers.push_back(serial);
    end
    u_serial = serial;
    idle(4 * WINDOW_DEPTH);

    // Plan R's replay for an offer after a cycle without a replay head
    s = squash + REPLAY_FIRST_OFFER;
    while (s < cycle + 2 * DISPATCH_CYCLES)
      s += REPLAY_ROUND;
    fill_cycle = s - 1 - FILL_TO_READY;
    d_dispatch = s - (DISPATCH_CYCLES - SELECT_TO_PORT);
    if (!fill_manual(l_serial, fill_cycle))
      fail($sformatf("replay wakes head: L of tile %0d did not miss", load_tile));

    // Bring D to its W0 head in s
    add_op(tile, 1'b0, r_tag, const_tag(3), -1, 1'b0, d_serial, dst);
    send_at("replay wakes head", d_dispatch);
    wait_cycle(s + SELECT_TO_PORT + 4 * LOCAL_CYCLES);
    open_cycle = cycle + 1;
    open_gate(g_serial);
    drain(600);

    // Check the plan
    $display("[%0d] replay wakes head: L %0d, R %0d and replay %0d, fill %0d, D dispatched %0d, U %0d after G's fill at %0d",
             cycle, issue_of(l_serial), issue_of(r_serial), last_issue_of(r_serial), fill_cycle, d_dispatch,
             issue_of(u_serial), open_cycle);
    foreach (blockers[n])
      if (issue_of(blockers[n]) <= open_cycle)
        early++;
    if (early != 0) begin
      fail($sformatf("replay wakes head lost its timing: %0d readers of G issued before its fill at %0d", early, open_cycle));
      planned = 0;
    end
    if (issues_of(r_serial) != 2 || last_issue_of(r_serial) != s + SELECT_TO_PORT ||
        model.op_last_spec[index_of(r_serial)]) begin
      fail($sformatf("replay wakes head lost its timing: R issued %0d times, last at %0d with iss_spec %0d, expected a replay at %0d without it",
                     issues_of(r_serial), last_issue_of(r_serial), model.op_last_spec[index_of(r_serial)],
                     s + SELECT_TO_PORT));
      planned = 0;
    end

    // Check D against the replay
    $display("[%0d] replay wakes head: R replayed %0d, D %0d on port %0d", cycle, last_issue_of(r_serial),
             issue_of(d_serial), tile);
    if (planned)
      expect_issue("replay wakes head: D woken at its W0 head by R's replay", d_serial,
                   s + SELECT_TO_PORT + LOCAL_CYCLES);
  endtask

  task automatic test_replay_wakes_head();
    seq_replay_wakes_head(3, 7);
    seq_replay_wakes_head(0, 3);
  endtask

  // Speculation through the bypass: P waits at its W3 head for Q of another tile and is selected
  // with a speculative result, either because P is a load or because Q is a load. C reads P on
  // one source, with ready registers on the others, and reaches the head of one window in P's
  // select cycle. C is being woken by P, so it stays at that head and is selected in the next
  // cycle on P's bypass alone. It must issue with iss_spec high, take a shadow entry and be
  // released only after the bin of the load behind it dies. A head reads the held write two
  // cycles after a select and the scoreboard later, so only the bypass can give the speculation.
  localparam int WINDOWS = 4;
  localparam int DEATH_TO_RELEASE = 1;

  task automatic seq_bypass_spec(input int tile, input bit p_load, input int window, input int source);
    int q_tile = p_load ? (tile + 6) % 8 : ((tile == 7) ? 3 : 7);
    int q_serial;
    int q_tag;
    int p_serial;
    int p_tag;
    int c_serial;
    int dst;
    int src [3];
    int start;
    int c_dispatch;
    int death;
    int release_cycle;
    string kind = p_load ? "a load" : "speculative";

    // Park P at its W3 head until Q's wakeup arrives
    start = cycle + 8;
    add_op(q_tile, !p_load, const_tag(0), -1, -1, 1'b1, q_serial, q_tag);
    add_op(tile, p_load, q_tag, -1, -1, 1'b1, p_serial, p_tag);
    miss_plan[p_load ? p_serial : q_serial] = PLAN_HIT;
    send_at("bypass spec", start);

    // Bring C to the head of its window in P's select cycle
    for (int j = 0; j < 3; j++)
      src[j] = (j == source) ? p_tag : const_tag(j + 1);
    add_op(tile, 1'b0, src[0], src[1], src[2], 1'b1, c_serial, dst);
    c_dispatch = start + ((window == 3) ? 1 : REMOTE_CYCLES - window);
    send_at("bypass spec", c_dispatch);
    drain(200);

    // Check the plan
    if (issue_of(q_serial) != start + DISPATCH_CYCLES || issue_of(p_serial) != issue_of(q_serial) + REMOTE_CYCLES ||
        spec_of(p_serial) == p_load || issue_of(c_serial) != issue_of(p_serial) + LOCAL_CYCLES) begin
      fail($sformatf("bypass spec lost its timing: Q issued at %0d, P at %0d with iss_spec %0d, C at %0d, expected %0d, %0d with iss_spec %0d and %0d",
                     issue_of(q_serial), issue_of(p_serial), spec_of(p_serial), issue_of(c_serial),
                     start + DISPATCH_CYCLES, start + DISPATCH_CYCLES + REMOTE_CYCLES, !p_load,
                     start + DISPATCH_CYCLES + REMOTE_CYCLES + LOCAL_CYCLES));
      return;
    end

    // Check C's speculation and its release
    death = model.bin_death(issue_of(p_load ? p_serial : q_serial));
    release_cycle = death + DEATH_TO_RELEASE;
    $display("[%0d] bypass spec: tile %0d, P %s, C at the W%0d head reads P on source %0d, issued at %0d with iss_spec %0d, released at %0d, bin dead from %0d",
             cycle, tile, kind, window, source, issue_of(c_serial), spec_of(c_serial), final_of(c_serial), death);
    if (!spec_of(c_serial))
      fail($sformatf("bypass spec: C of tile %0d at the W%0d head, selected on the bypass of P (%s) through source %0d, issued at %0d without iss_spec",
                     tile, window, kind, source, issue_of(c_serial)));
    else if (final_of(c_serial) != release_cycle && (p_load || final_of(c_serial) != release_cycle + 1))
      fail($sformatf("bypass spec: C of tile %0d at the W%0d head, P %s, released at %0d, expected %0d, %0d cycles after its bin's death at %0d",
                     tile, window, kind, final_of(c_serial), release_cycle, DEATH_TO_RELEASE, death));
  endtask

  task automatic test_bypass_spec();
    $display("[%0d] sequence bypass spec: C selected on the bypass of a load or a speculative P, at each window head and source",
             cycle);
    for (int window = 0; window < WINDOWS; window++)
      for (int source = 0; source < 3; source++) begin
        seq_bypass_spec(3, 1'b1, window, source);
        seq_bypass_spec(3, 1'b0, window, source);
      end
    for (int window = 0; window < WINDOWS; window++) begin
      seq_bypass_spec(7, 1'b1, window, window % 3);
      seq_bypass_spec(5, 1'b0, window, window % 3);
    end
  endtask

  // MBIST start while a load waits alone at its W0 head: X reads load H of the other load tile
  // and reaches its W0 head after H's wakeup has arrived, so X is ready but held by the load rule
  // and stays at that head until H's bin dies. H is selected in the first cycle of an epoch,
  // which holds X for about 30 cycles with nothing else in the block. The START write goes out
  // once X is taken, and the drain must wait for X. The block counts as empty from the cycle
  // after X leaves its port, and disp_ready rises EMPTY_TO_RISE cycles after that.
  localparam int HELD_HEAD_MARGIN = 8;
  localparam int EMPTY_TO_RISE = 645;

  task automatic seq_mbist_held_head(input int tile, input int load_tile);
    int h_serial;
    int h_tag;
    int x_serial;
    int dst;
    int start;
    int write_cycle;
    int fall;
    int rise;
    int x_issue;

    $display("[%0d] sequence MBIST start while load X of tile %0d waits alone at its W0 head for the bin of H of tile %0d",
             cycle, tile, load_tile);
    start = epoch_slot(cycle + 16, 0, 0);
    add_op(load_tile, 1'b1, const_tag(0), -1, -1, 1'b1, h_serial, h_tag);
    miss_plan[h_serial] = PLAN_HIT;
    send_at("MBIST with a held W0 head", start);
    add_op(tile, 1'b1, h_tag, -1, -1, 1'b1, x_serial, dst);
    miss_plan[x_serial] = PLAN_HIT;
    send_at("MBIST with a held W0 head", start + REMOTE_CYCLES);

    // Start MBIST while X waits
    write_cycle = cycle;
    start_written = 0;
    fork
      begin
        apb_expect_write("MBIST START with a held W0 head", ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
        start_written = 1;
      end
    join_none
    finish_mbist("MBIST with a held W0 head", write_cycle, fall, rise);
    x_issue = issue_of(x_serial);
    drain(200);

    // Check the plan
    $display("[%0d] MBIST with a held W0 head: H %0d, X dispatched %0d and issued %0d, disp_ready fell at %0d and rose at %0d",
             cycle, issue_of(h_serial), start + REMOTE_CYCLES, x_issue, fall, rise);
    if (issues_of(x_serial) == 0) begin
      fail($sformatf("MBIST with a held W0 head: X of tile %0d never issued with its payload, so the march ran while X was in its W0 head",
                     tile));
      return;
    end
    if (issue_of(h_serial) != start + DISPATCH_CYCLES || x_issue != model.bin_death(issue_of(h_serial)) + LOCAL_CYCLES) begin
      fail($sformatf("MBIST with a held W0 head lost its timing: H issued at %0d, X at %0d, expected %0d and %0d",
                     issue_of(h_serial), x_issue, start + DISPATCH_CYCLES,
                     model.bin_death(start + DISPATCH_CYCLES) + LOCAL_CYCLES));
      return;
    end
    if (fall > x_issue - HELD_HEAD_MARGIN)
      fail($sformatf("MBIST with a held W0 head lost its timing: disp_ready fell at %0d, less than %0d cycles before X issued at %0d",
                     fall, HELD_HEAD_MARGIN, x_issue));

    // Check that the drain waited for X
    if (rise != x_issue + 1 + EMPTY_TO_RISE)
      fail($sformatf("MBIST with a held W0 head: disp_ready rose at %0d, expected %0d, %0d cycles after the block emptied behind X of tile %0d, which issued at %0d",
                     rise, x_issue + 1 + EMPTY_TO_RISE, EMPTY_TO_RISE, tile, x_issue));
    else
      $display("[%0d] MBIST with a held W0 head: the drain waited for X of tile %0d, disp_ready rose %0d cycles after it issued",
               cycle, tile, rise - x_issue);
  endtask

  task automatic test_mbist_held_head();
    throttle_set(0);
    seq_mbist_held_head(3, 7);
    seq_mbist_held_head(7, 3);
  endtask

  // Dispatch throttle. The streams send one independent op to each tile a group, so that nothing
  // but a gap holds disp_ready and the model can time every gap exactly.
  localparam int THROTTLE_GROUPS = 40;

  int stream_takes [$];
  int stream_first = 0;
  int stream_last = 0;
  bit stream_busy = 0;

  // Present a group every cycle. With holes some groups leave lanes empty, lane 0 among them,
  // and rename pauses for a few cycles after every third group.
  task automatic throttle_stream(input int groups, input bit holes);
    int serial;
    int dst;
    stream_first = next_serial;
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < 8; i++)
        if (holes && ((g % 4 == 1 && i < 5) || (g % 4 == 3 && i != 3)))
          skip_lane();
        else
          add_op(i, 1'b0, const_tag(g + i), (g % 2) ? const_tag(g + i + 1) : -1, -1, 1'b0, serial, dst);
      send_group();
      stream_takes.push_back(accept_cycle);
      if (holes && g % 3 == 2)
        idle(1 + (g / 3) % 7);
    end
    stream_last = next_serial - 1;
    idle(1);
    stream_busy = 0;
  endtask

  task automatic start_stream(input int groups, input bit holes);
    stream_busy = 1;
    stream_takes.delete();
    fork
      throttle_stream(groups, holes);
    join_none
  endtask

  // Every op of the last stream that the model still knows issued once, each tile's in age
  // order. Ops dropped by a core reset are left out.
  task automatic check_stream(input string what, input bit show_rate, output int ops);
    int tile_last [8];
    int first = NEVER_CYCLE;
    int last = NEVER_CYCLE;
    ops = 0;
    for (int i = 0; i < 8; i++)
      tile_last[i] = NEVER_CYCLE;
    for (int serial = stream_first; serial <= stream_last; serial++) begin
      int k = index_of(serial);
      int at;
      if (k == NONE)
        continue;
      at = issue_of(serial);
      ops++;
      if (issues_of(serial) != 1)
        fail($sformatf("%s: %s issued %0d times", what, model.describe(k), issues_of(serial)));
      else if (at <= tile_last[model.op_tile[k]])
        fail($sformatf("%s: %s issued at %0d, not after the older op of its tile at %0d", what, model.describe(k), at,
                       tile_last[model.op_tile[k]]));
      tile_last[model.op_tile[k]] = at;
      if (first == NEVER_CYCLE || at < first)
        first = at;
      if (at > last)
        last = at;
    end
    if (show_rate && ops != 0)
      $display("[%0d] %s: %0d ops in %0d cycles, %0.3f per cycle", cycle, what, ops, last - first + 1,
               real'(ops) / real'(last - first + 1));
  endtask

  function automatic string take_list(int from, int count);
    string text = "";
    for (int n = from; n < from + count && n < stream_takes.size(); n++)
      if (n >= 0)
        text = {text, $sformatf(" %0d", stream_takes[n])};
    return text;
  endfunction

  // Write GAP while no group is in flight, with noise in the bits and strobes that must not matter
  task automatic throttle_set(input int gap);
    apb_expect_write($sformatf("GAP %0d", gap), ADDR_DISPATCH_THROTTLE, {28'($urandom), 4'(gap)},
                     {3'($urandom_range(7)), 1'b1}, 1'b0);
    apb_expect_read($sformatf("GAP %0d read back", gap), ADDR_DISPATCH_THROTTLE, 32'(gap), 32'hFFFF_FFFF, 1'b0);
  endtask

  // Reset value, unused bits, byte strobes and the neighbouring offsets
  task automatic throttle_registers();
    bit [11:0] aliases [10] = '{12'h114, 12'h214, 12'h414, 12'h814, 12'h034, 12'h054, 12'h094, 12'h015, 12'h016, 12'h017};
    int expected;
    int next;

    $display("[%0d] sequence DISPATCH_THROTTLE access: unused bits, strobes and aliases", cycle);
    apb_expect_read("DISPATCH_THROTTLE reset value", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("DISPATCH_THROTTLE all ones", ADDR_DISPATCH_THROTTLE, 32'hFFFF_FFFF, 4'hF, 1'b0);
    apb_expect_read("DISPATCH_THROTTLE reads GAP alone", ADDR_DISPATCH_THROTTLE, 32'hF, 32'hFFFF_FFFF, 1'b0);
    expected = 15;
    for (int strobe = 0; strobe < 16; strobe++) begin
      next = (7 * strobe + 3) % 16;
      if (next == expected)
        next = (next + 1) % 16;
      apb_expect_write($sformatf("GAP %0d with strobes %04b", next, strobe), ADDR_DISPATCH_THROTTLE,
                       {28'($urandom), 4'(next)}, 4'(strobe), 1'b0);
      if (strobe % 2 == 1)
        expected = next;
      apb_expect_read($sformatf("GAP after a write with strobes %04b", strobe), ADDR_DISPATCH_THROTTLE, 32'(expected),
                      32'hFFFF_FFFF, 1'b0);
    end

    // Other offsets leave GAP alone
    throttle_set(10);
    foreach (aliases[n]) begin
      apb_expect_write("write near DISPATCH_THROTTLE", aliases[n], 32'h5, 4'hF, 1'b1);
      apb_expect_read("read near DISPATCH_THROTTLE", aliases[n], 32'h0, 32'h0, 1'b1);
    end
    apb_expect_write("ERROR_STATUS write without its clear bit", ADDR_ERROR_STATUS, 32'hFFFF_FFFE, 4'hF, 1'b0);
    apb_expect_write("MBIST_CONTROL write without START", ADDR_MBIST_CONTROL, 32'hFFFF_FFFE, 4'hF, 1'b0);
    apb_expect_read("GAP after writes to other offsets", ADDR_DISPATCH_THROTTLE, 32'hA, 32'hFFFF_FFFF, 1'b0);

    // Other registers do not show GAP, and a GAP write starts no MBIST
    throttle_set(15);
    apb_expect_read("ID with GAP set", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    apb_expect_read("STATUS with GAP set", ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_read("MBIST_CONTROL with GAP set", ADDR_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_read("MBIST_RESULT with GAP set", ADDR_MBIST_RESULT, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_read("ERROR_STATUS with GAP set", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("GAP 1 with every strobe", ADDR_DISPATCH_THROTTLE, 32'h1, 4'hF, 1'b0);
    repeat (20) @(cycle_done);
    apb_expect_read("STATUS after a GAP write", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
    if (disp_ready !== 1'b1)
      fail("disp_ready low on an idle block after a GAP write");
  endtask

  // Groups presented every cycle at one GAP: the model times each gap, and the test the whole run
  task automatic throttle_spacing(input int gap, input int groups);
    int ops;
    int span;

    $display("[%0d] sequence throttle spacing: GAP %0d, %0d groups presented every cycle", cycle, gap, groups);
    throttle_set(gap);
    model.gap_exact = 1;
    start_stream(groups, 1'b0);
    wait (!stream_busy);
    drain(200);
    model.gap_exact = 0;
    span = stream_takes[$] - stream_takes[0];
    if (stream_takes.size() != groups || span != (groups - 1) * (gap + 1))
      fail($sformatf("throttle gap %0d: %0d groups taken from %0d to %0d, expected %0d over %0d cycles", gap,
                     stream_takes.size(), stream_takes[0], stream_takes[$], groups, (groups - 1) * (gap + 1)));
    check_stream($sformatf("throttle gap %0d", gap), 1'b1, ops);
    if (ops != 8 * groups)
      fail($sformatf("throttle gap %0d: %0d ops issued, %0d dispatched", gap, ops, 8 * groups));
  endtask

  // GAP written in mid-traffic. Groups taken while the write is in progress may start gaps of
  // either value, in order, and a running gap keeps its length.
  task automatic throttle_midway(input int from, input int to, input int lead, input bit holes, input int groups);
    int first;
    int last;
    int ops;
    int earlier = 0;

    $display("[%0d] sequence throttle write in traffic: GAP %0d to %0d, %0d cycles into the stream%s", cycle, from, to,
             lead, holes ? string'(" with holes") : string'(""));
    throttle_set(from);
    model.gap_exact = 1;
    start_stream(groups, holes);
    repeat (lead) @(cycle_done);
    first = cycle;
    apb_expect_write($sformatf("GAP %0d to %0d in traffic", from, to), ADDR_DISPATCH_THROTTLE, 32'(to), 4'h1, 1'b0);
    last = cycle;
    wait (!stream_busy);
    drain(200);
    model.gap_exact = 0;
    apb_expect_read($sformatf("GAP %0d after a write in traffic", to), ADDR_DISPATCH_THROTTLE, 32'(to), 32'hFFFF_FFFF, 1'b0);
    foreach (stream_takes[n])
      if (stream_takes[n] < first)
        earlier = n + 1;
    if (earlier == 0 || stream_takes[$] <= last)
      fail($sformatf("throttle write in traffic lost its timing: write from %0d to %0d, groups taken from %0d to %0d",
                     first, last, stream_takes[0], stream_takes[$]));
    $display("[%0d] throttle write GAP %0d to %0d from %0d to %0d: groups taken at%s ...%s", cycle, from, to, first,
             last, take_list(earlier - 2, 2), take_list(earlier, 6));
    check_stream($sformatf("throttle write GAP %0d to %0d", from, to), 1'b0, ops);
    if (ops != stream_last - stream_first + 1)
      fail($sformatf("throttle write GAP %0d to %0d: %0d ops issued, %0d dispatched", from, to, ops,
                     stream_last - stream_first + 1));
  endtask

  // MBIST START that reaches the core some cycles after a group is taken at GAP 15. The drain
  // counts the block as empty only once disp_ready is low and no gap runs, so the test starts as
  // on a block that became empty in the cycle after the last gap, or when disp_ready falls on an
  // idle block if that is later. A gap that ends before the hold reaches disp_ready lets one more
  // group in, and that group's own gap then sets the start.
  localparam int MBIST_GAP = 15;

  int mbist_plain;
  int mbist_lead;

  // Time a run on an idle block from the START write to the fall and the rise of disp_ready
  task automatic throttle_mbist_idle();
    int write_cycle;
    int fall;
    int rise;
    $display("[%0d] sequence MBIST on an idle block at GAP %0d", cycle, MBIST_GAP);
    throttle_set(MBIST_GAP);
    fork_start(write_cycle);
    finish_mbist($sformatf("MBIST on an idle block at GAP %0d", MBIST_GAP), write_cycle, fall, rise);
    mbist_plain = rise - write_cycle;
    mbist_lead = fall - write_cycle;
    drain(100);
  endtask

  task automatic throttle_mbist(input int after_take);
    int write_cycle;
    int fall;
    int rise;
    int aligned;
    int planned;
    int ops;
    int at = -1;
    int last;
    int empty;
    int expected;

    $display("[%0d] sequence MBIST START %0d cycles after a group taken at GAP %0d", cycle, after_take, MBIST_GAP);
    throttle_set(MBIST_GAP);

    // Plan five groups a gap apart, the last one after_take cycles before START arrives, which
    // is two cycles before disp_ready falls on an idle block
    @(posedge pclk);
    @(cycle_done);
    aligned = cycle;
    write_cycle = aligned + 8 * 16;
    fall = write_cycle + mbist_lead;
    planned = fall - 2 - after_take;
    model.gap_exact = 1;
    wait_cycle(planned - 4 * (MBIST_GAP + 1));
    start_stream(17, 1'b0);
    wait_cycle(write_cycle - 4);
    @(posedge pclk);
    @(cycle_done);
    model.gap_exact = 0;
    if (cycle != write_cycle)
      fail($sformatf("MBIST while a gap runs lost its timing: START planned at %0d, made at %0d", write_cycle, cycle));
    start_written = 0;
    fork
      begin
        apb_expect_write("MBIST START while a gap runs", ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
        start_written = 1;
      end
    join_none

    // Check that GAP is served and kept during the test
    wait (start_written);
    apb_expect_read("STATUS while MBIST runs beside a gap", ADDR_STATUS, 32'h2, 32'h2, 1'b0);
    apb_expect_read("GAP during MBIST", ADDR_DISPATCH_THROTTLE, 32'(MBIST_GAP), 32'hFFFF_FFFF, 1'b0);
    apb_expect_write("GAP 6 during MBIST", ADDR_DISPATCH_THROTTLE, 32'h6, 4'h1, 1'b0);
    apb_expect_read("GAP 6 during MBIST", ADDR_DISPATCH_THROTTLE, 32'h6, 32'hFFFF_FFFF, 1'b0);

    // Wait for the end of the test, which is the first rise after the idle block's fall
    while (ready_rise_cycle <= fall && cycle < write_cycle + 2000)
      @(cycle_done);
    rise = ready_rise_cycle;
    model.gap_exact = 1;
    apb_expect_read("STATUS after MBIST beside a gap", ADDR_STATUS, 32'h4, 32'h1F, 1'b0);
    apb_expect_read("MBIST_RESULT after MBIST beside a gap", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
    wait (!stream_busy);
    drain(200);
    model.gap_exact = 0;

    // Follow the groups taken after the planned one until the hold, then the one at the rise
    foreach (stream_takes[n])
      if (stream_takes[n] == planned)
        at = n;
    if (at < 0) begin
      fail($sformatf("MBIST while a gap runs lost its timing: no group taken at %0d; groups at%s", planned,
                     take_list(0, 8)));
      return;
    end
    last = at;
    while (stream_takes[last] + MBIST_GAP + 1 < fall && last + 1 < stream_takes.size()) begin
      if (stream_takes[last + 1] != stream_takes[last] + MBIST_GAP + 1)
        fail($sformatf("MBIST %0d cycles into a gap: group after the one at %0d taken at %0d, expected %0d before disp_ready falls at %0d",
                       after_take, stream_takes[last], stream_takes[last + 1], stream_takes[last] + MBIST_GAP + 1, fall));
      last++;
    end
    if (last + 1 >= stream_takes.size() || stream_takes[last + 1] != rise)
      fail($sformatf("MBIST %0d cycles into a gap: the group after the one at %0d was not taken when disp_ready rose at %0d; groups at%s",
                     after_take, stream_takes[last], rise, take_list(last, 3)));

    // Time the start from the cycle in which the block counts as empty
    empty = stream_takes[last] + MBIST_GAP + 1;
    if (empty < fall)
      empty = fall;
    expected = mbist_plain + empty - fall;
    if (rise - write_cycle != expected)
      fail($sformatf("MBIST %0d cycles into a gap: disp_ready rose %0d cycles after the START write, expected %0d (%0d on an idle block, empty at %0d, not %0d)",
                     after_take, rise - write_cycle, expected, mbist_plain, empty, fall));

    // Check that the ops of every group taken after the planned one left before the march
    for (int serial = stream_first + 8 * (at + 1); serial < stream_first + 8 * (last + 1); serial++)
      if (issues_of(serial) != 1 || last_issue_of(serial) >= rise - MARCH_CYCLES)
        fail($sformatf("MBIST %0d cycles into a gap: op %0d, taken before the hold, issued %0d times, last at %0d, the march ended at %0d",
                       after_take, serial, issues_of(serial), last_issue_of(serial), rise));
    $display("[%0d] MBIST %0d cycles into a gap: groups taken at%s, disp_ready fell at %0d, empty at %0d, rose at %0d, %0d cycles after the write, %0d on an idle block",
             cycle, after_take, take_list(at, last - at + 1), fall, empty, rise, rise - write_cycle, mbist_plain);
    check_stream("throttle across MBIST", 1'b0, ops);
    if (ops != 8 * 17)
      fail($sformatf("throttle across MBIST: %0d ops issued, %0d dispatched", ops, 8 * 17));
  endtask

  // A group of one op for each tile, no loads and only ready sources, taken at every offset from
  // START. No op of it waits for an epoch, so its drain does not depend on the epoch phase, which
  // changes from one test to the next. At GAP 0 the sweep gives the drain of the ops alone. At a nonzero GAP the
  // test must start as on a block that became empty in the later of the cycle after the gap and
  // the cycle in which the ops left at GAP 0.
  int plain_rise [RACE_LAST - RACE_FIRST + 1];

  task automatic throttle_mbist_race(input int gap);
    int write_cycle;
    int start_cycle;
    int target;
    int rise;
    int last;
    int expected;
    int after_gap;
    int dst;
    bit [31:0] data;
    bit error;
    string what;

    $display("[%0d] sequence MBIST START against a plain group at GAP %0d, offsets %0d to %0d", cycle, gap,
             RACE_FIRST, RACE_LAST);
    if (race_empty == NEVER_CYCLE) begin
      fail($sformatf("MBIST plain group at GAP %0d: no empty block figure to compare with", gap));
      return;
    end
    throttle_set(gap);
    idle(4);

    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      what = $sformatf("MBIST plain group GAP %0d offset %0d", gap, offset);
      for (int i = 0; i < 8; i++)
        add_op(i, 1'b0, const_tag(i), (i % 2) ? const_tag(i + 1) : -1, -1, 1'b1, race_serial[i], dst);
      fork_start(write_cycle);
      start_cycle = write_cycle + race_start_lead - 2;
      target = start_cycle - offset;
      send_at(what, target);

      // Check that the gap alone holds disp_ready until the MBIST hold reaches it
      for (int at = target + 1; at <= start_cycle + 2; at++) begin
        @(cycle_done);
        if (ready_high != (at > target + gap && at < start_cycle + 2))
          fail($sformatf("%s lost its timing: disp_ready %0d at %0d, group taken at %0d, START at %0d", what,
                         ready_high, at, target, start_cycle));
      end

      // Wait for the end of the test
      while (ready_rise_cycle <= start_cycle + 2 && cycle < write_cycle + 2000)
        @(cycle_done);
      rise = ready_rise_cycle;
      if (rise <= start_cycle + 2) begin
        fail($sformatf("%s: disp_ready did not rise again after the test", what));
        return;
      end
      wait (start_written);
      apb_read(ADDR_STATUS, data, error);
      if (error || data[4:1] != 4'b0010)
        fail($sformatf("%s: STATUS after MBIST is %08h, PSLVERR %0d", what, data, error));
      apb_expect_read(what, ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
      drain(200);
      last = check_race_ops(what, rise);

      // Time the start from the later of the gap's end and the GAP 0 drain
      if (gap == 0) begin
        plain_rise[offset - RACE_FIRST] = rise - start_cycle;
        $display("[%0d] %s: dispatched %0d, START at %0d, disp_ready rose at %0d, %0d cycles after START", cycle,
                 what, target, start_cycle, rise, rise - start_cycle);
        continue;
      end
      after_gap = race_empty + gap - 1 - offset;
      expected = plain_rise[offset - RACE_FIRST];
      if (after_gap > expected)
        expected = after_gap;
      $display("[%0d] %s: dispatched %0d, START at %0d, disp_ready rose at %0d, %0d cycles after START, %0d at GAP 0, %0d after the gap alone",
               cycle, what, target, start_cycle, rise, rise - start_cycle, plain_rise[offset - RACE_FIRST], after_gap);
      if (rise - start_cycle != expected)
        fail($sformatf("%s: disp_ready rose %0d cycles after START, expected %0d (%0d at GAP 0, %0d on a block empty after the gap)",
                       what, rise - start_cycle, expected, plain_rise[offset - RACE_FIRST], after_gap));
    end
    apb_expect_read($sformatf("GAP %0d after the plain groups", gap), ADDR_DISPATCH_THROTTLE, 32'(gap), 32'hFFFF_FFFF,
                    1'b0);
  endtask

  // Register access, spacing at several GAP values and writes in traffic
  task automatic seq_throttle();
    int wide [4] = '{0, 1, 3, 15};
    int narrow [4] = '{2, 5, 8, 10};

    throttle_registers();
    foreach (wide[n])
      throttle_spacing(wide[n], THROTTLE_GROUPS);
    foreach (narrow[n])
      throttle_spacing(narrow[n], 8);
    throttle_midway(1, 6, 20, 1'b0, 30);
    throttle_midway(0, 15, 12, 1'b0, 50);
    for (int rep = 0; rep < 4; rep++)
      throttle_midway(15, 0, 30 + 5 * rep, rep % 2, 40);
    throttle_midway(12, 3, 25, 1'b1, 30);
  endtask

  // Core reset three cycles into a gap, then one DISPATCH_THROTTLE access that starts in the
  // first pclk cycle after rst_n rises. The APB side answers a core register with one wait state
  // only while it sees the core in reset, and such a transfer must end with PSLVERR and no
  // effect. One that crosses to the core must be served. With early set rst_n rises one clk
  // cycle before a pclk edge, so the access must land while CORE_RESET still reads 1.
  int reset_rise;

  task automatic throttle_core_reset(input int gap, input bit write_first, input bit early);
    bit [31:0] data;
    bit error;
    bit [31:0] status;
    bit status_error;
    int at_once;
    int waits;
    int released;
    int polls = 0;
    string what = write_first ? "GAP 9 write" : "DISPATCH_THROTTLE read";

    $display("[%0d] sequence core reset in a gap of %0d cycles, %s in the first pclk cycle after it, rst_n %s", cycle,
             gap, what, early ? string'("just before a pclk edge") : string'("just after a pclk edge"));
    throttle_set(gap);
    model.gap_exact = 1;
    start_stream(40, 1'b0);
    while (stream_takes.size() < 3)
      @(cycle_done);
    wait_cycle(stream_takes[2] + 3);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_expect_read("DISPATCH_THROTTLE in core reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'h0, 1'b1);
    at_once = apb_waits;
    apb_expect_write("DISPATCH_THROTTLE in core reset", ADDR_DISPATCH_THROTTLE, 32'h3, 4'hF, 1'b1);
    if (apb_waits != at_once)
      fail($sformatf("DISPATCH_THROTTLE in core reset: the write waited %0d pclk cycles, the read %0d", apb_waits, at_once));

    // Release the core one clk cycle before a pclk edge, or just after one
    if (early) begin
      @(negedge pclk);
      #(5.0 - period_ns);
    end else
      @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    reset_rise = NEVER_CYCLE;
    fork
      begin
        while (ready_rise_cycle < released && cycle < released + 40)
          @(cycle_done);
        reset_rise = ready_rise_cycle;
        model.gap_exact = 1;
      end
    join_none

    // Make the access, then read STATUS straight after it
    if (write_first)
      apb_write(ADDR_DISPATCH_THROTTLE, 32'h9, 4'h1, error);
    else
      apb_read(ADDR_DISPATCH_THROTTLE, data, error);
    waits = apb_waits;
    apb_read(ADDR_STATUS, status, status_error);
    $display("[%0d] core reset: %s waited %0d pclk cycles (%0d in reset), %s, STATUS then read %08h", cycle, what,
             waits, at_once, error ? string'("PSLVERR") : write_first ? string'("served") : $sformatf("read %08h", data),
             status);

    // Check the outcome against the path that the transfer took
    if (waits == at_once && !error)
      fail($sformatf("core reset: %s answered by the APB side, as while CORE_RESET reads 1, without PSLVERR", what));
    else if (waits != at_once && error)
      fail($sformatf("core reset: %s crossed to the core after CORE_RESET cleared and ended with PSLVERR", what));
    if (status[0] && !error)
      fail($sformatf("core reset: %s served, though STATUS read after it still showed CORE_RESET", what));
    if (early && waits != at_once)
      fail($sformatf("core reset: %s lost its timing, it crossed to the core although rst_n rose just before it began", what));
    if (!write_first && data != 32'h0)
      fail($sformatf("core reset: DISPATCH_THROTTLE read in the first cycle after it gave %08h with PSLVERR %0d", data, error));

    // GAP holds 0, or 9 if the write was served
    polls = 1;
    while (status[0] && polls < 20) begin
      apb_read(ADDR_STATUS, status, status_error);
      polls++;
    end
    apb_expect_read("GAP after a core reset", ADDR_DISPATCH_THROTTLE, 32'(model.throttle_value()), 32'hFFFF_FFFF, 1'b0);
    if (model.throttle_value() != ((write_first && !error) ? 9 : 0))
      fail($sformatf("core reset: the model holds GAP %0d after %s with PSLVERR %0d", model.throttle_value(), what, error));
    if (reset_rise < released || reset_rise > released + 8)
      fail($sformatf("core reset in a gap: disp_ready rose at %0d, rst_n at %0d", reset_rise, released));
    apb_expect_write("GAP 4 after a core reset", ADDR_DISPATCH_THROTTLE, 32'h4, 4'h1, 1'b0);
    wait (!stream_busy);
    drain(400);
    model.gap_exact = 0;
    apb_expect_read("GAP 4 after a core reset", ADDR_DISPATCH_THROTTLE, 32'h4, 32'hFFFF_FFFF, 1'b0);
    check_stream("throttle across a core reset", 1'b0, polls);
  endtask

  // APB reset while a GAP write of 10 over 5 is in flight. presetn falls at the pclk negedge
  // numbered fall, counting from 0 half a cycle before the setup phase, 1 in the setup phase and
  // 2 half a cycle before the access phase is sampled. The master keeps the transfer presented
  // through the reset and drops it before presetn rises.
  task automatic throttle_apb_abandon(input int fall, input int aim);
    bit [31:0] first;
    bit error;
    bit done = 0;
    bit took;
    int ops;
    int released;
    int ending = NONE;
    int used = NONE;
    string outcome;

    $display("[%0d] sequence APB reset at pclk negedge %0d of a GAP write of 10 over 5%s", cycle, fall,
             aim == AIM_OLD ? string'(", aimed at the old value") :
             aim == AIM_WRITTEN ? string'(", aimed at the written value") : string'(""));
    throttle_set(5);
    model.gap_exact = 1;
    start_stream(24, 1'b0);
    repeat (30) @(cycle_done);

    // Drive the write by hand, and drop it at the reset
    @(posedge pclk);
    @(negedge pclk);
    if (fall == 0)
      presetn = 1'b0;
    @(posedge pclk);
    model.throttle_write_begin(32'hA, 4'h1);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= ADDR_DISPATCH_THROTTLE;
    apb_pwdata <= {28'($urandom), 4'hA};
    apb_pstrb <= 4'h1;
    @(negedge pclk);
    if (fall == 1)
      presetn = 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int n = 2; n < fall && !done; n++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        done = 1;
        if (apb_pslverr !== 1'b0)
          fail("GAP write before an APB reset ended with PSLVERR");
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    end
    if (fall >= 2) begin
      @(negedge pclk);
      presetn = 1'b0;
    end
    for (int n = 0; n < 5; n++) begin
      @(posedge pclk);
      if ((fall == 0 || n >= 3) && apb_pready !== 1'b0)
        fail($sformatf("PREADY %b in an APB reset that began at pclk negedge %0d of a GAP write", apb_pready, fall));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    released = cycle;

    // Read GAP at once and again later
    apb_read(ADDR_DISPATCH_THROTTLE, first, error);
    took = (first == 32'hA);
    $display("[%0d] APB reset at pclk negedge %0d of a GAP write%s: GAP reads %08h", cycle, fall,
             done ? string'(" that had completed") : string'(""), first);
    if (error || (first != 32'h5 && !took))
      fail($sformatf("APB reset at pclk negedge %0d of a GAP write of 10 over 5: GAP reads %08h, PSLVERR %0d", fall,
                     first, error));
    if (done && !took)
      fail($sformatf("APB reset after a GAP write of 10 had completed: GAP reads %08h", first));
    if (fall == 0 && took)
      fail("GAP write of 10 presented during an APB reset and dropped before it ended took effect");
    model.throttle_write_end(!took, "an APB reset abandoned without effect");
    repeat (40) @(cycle_done);
    apb_expect_read("GAP kept after an abandoned write", ADDR_DISPATCH_THROTTLE, first, 32'hFFFF_FFFF, 1'b0);
    wait (!stream_busy);
    drain(200);
    model.gap_exact = 0;
    check_stream("throttle across an abandoned GAP write", 1'b0, ops);
    if (ops != stream_last - stream_first + 1)
      fail($sformatf("throttle across an abandoned GAP write: %0d ops issued, %0d dispatched", ops,
                     stream_last - stream_first + 1));

    // The last group taken before presetn rose shows the GAP that held at the end of the reset
    foreach (stream_takes[n])
      if (stream_takes[n] <= released)
        ending = n;
    if (ending != NONE && ending + 1 < stream_takes.size())
      used = stream_takes[ending + 1] - stream_takes[ending] - 1;
    if (used == NONE)
      fail($sformatf("APB reset at pclk negedge %0d of a GAP write lost its timing: no gap ran across the end of the reset at %0d; groups at%s",
                     fall, released, take_list(0, 24)));
    else if (first != 32'(used))
      fail($sformatf("APB reset at pclk negedge %0d of a GAP write: the first read after it gave GAP %0d, but the group taken at %0d before presetn rose at %0d started a gap of %0d",
                     fall, first, stream_takes[ending], released, used));

    // Check that the race produced the outcome it was built for
    outcome = done ? "completed" : took ? "took effect" : "had no effect";
    if ((aim == AIM_OLD && (done || took)) || (aim == AIM_WRITTEN && (done || !took)))
      fail($sformatf("APB reset at pclk negedge %0d of a GAP write lost its timing: the write %s, aimed at GAP %0d while in flight",
                     fall, outcome, aim == AIM_OLD ? 5 : 10));
    else
      $display("[%0d] APB reset at pclk negedge %0d of a GAP write: the write %s, GAP %0d at the end of the reset",
               cycle, fall, outcome, used);
  endtask

  // APB reset alone in a stream: GAP and the spacing carry on, and the domain serves a read at once
  task automatic throttle_apb_reset(input int gap, input int next);
    int asserted;
    int released;
    int during = 0;
    int ops;

    $display("[%0d] sequence APB reset in a stream at GAP %0d", cycle, gap);
    throttle_set(gap);
    model.gap_exact = 1;
    start_stream(60, 1'b1);
    repeat (50) @(cycle_done);
    @(negedge pclk);
    presetn = 1'b0;
    asserted = cycle;
    for (int n = 0; n < 6; n++) begin
      @(posedge pclk);
      if (n >= 3 && apb_pready !== 1'b0)
        fail($sformatf("PREADY %b while the APB domain is in reset", apb_pready));
    end
    @(negedge pclk);
    presetn = 1'b1;
    released = cycle;
    apb_expect_read("DISPATCH_THROTTLE at once after an APB reset", ADDR_DISPATCH_THROTTLE, 32'(gap), 32'hFFFF_FFFF, 1'b0);
    apb_expect_write($sformatf("GAP %0d after an APB reset", next), ADDR_DISPATCH_THROTTLE, 32'(next), 4'h1, 1'b0);
    apb_expect_read($sformatf("GAP %0d after an APB reset", next), ADDR_DISPATCH_THROTTLE, 32'(next), 32'hFFFF_FFFF, 1'b0);
    wait (!stream_busy);
    drain(200);
    model.gap_exact = 0;
    foreach (stream_takes[n])
      if (stream_takes[n] >= asserted && stream_takes[n] <= released)
        during++;
    if (during < 2)
      fail($sformatf("APB reset in a stream lost its timing: %0d groups taken from %0d to %0d", during, asserted, released));
    else
      $display("[%0d] APB reset from %0d to %0d: %0d groups taken meanwhile", cycle, asserted, released, during);
    check_stream("throttle across an APB reset", 1'b0, ops);
    if (ops != stream_last - stream_first + 1)
      fail($sformatf("throttle across an APB reset: %0d ops issued, %0d dispatched", ops, stream_last - stream_first + 1));
  endtask

  // Replay order across a reused shadow entry. Eight ops of the tile fill entries 0 to 7 in age
  // order. The op at the chosen entry holds only the bin of load LA, which dies an epoch before
  // the bin of load LB that the others hold, and N then takes that entry as the youngest op. A
  // miss in LB's bin squashes the other seven and N. Their sources stay ready, so each replays
  // once, oldest first, the first two cycles after the squash and the rest every other cycle.
  task automatic seq_reuse_replay_order(input int tile, input int reused, input int parity);
    int load_tile = (tile == 7) ? 3 : 7;
    int start;
    int la_serial;
    int la_tag;
    int lb_serial;
    int lb_tag;
    int miss_serial;
    int miss_tag;
    int n_serial;
    int dst;
    int first_replay;
    int op_serial [8];
    int order [8];

    $display("[%0d] sequence reuse replay order: tile %0d, entry %0d, parity %0d", cycle, tile, reused, parity);
    start = epoch_slot(cycle + 8, 0, parity);

    // LA in one epoch, LB at the start of the next, the eight ops once LB's result is ready
    add_op(load_tile, 1'b1, const_tag(0), -1, -1, 1'b1, la_serial, la_tag);
    miss_plan[la_serial] = PLAN_HIT;
    send_at("reuse replay order", start);
    add_op(load_tile, 1'b1, const_tag(1), -1, -1, 1'b1, lb_serial, lb_tag);
    miss_plan[lb_serial] = PLAN_HIT;
    send_at("reuse replay order", start + EPOCH_CYCLES);
    for (int n = 0; n < 8; n++)
      add_op(tile, 1'b0, const_tag(n), (n == reused) ? la_tag : lb_tag, -1, 1'b1, op_serial[n], dst);
    send_at("reuse replay order", start + EPOCH_CYCLES + 5);

    // The missing load ends LB's epoch, and N follows LA's bin death
    add_op(load_tile, 1'b1, const_tag(2), -1, -1, 1'b1, miss_serial, miss_tag);
    miss_plan[miss_serial] = 12;
    send_at("reuse replay order", start + 2 * EPOCH_CYCLES - 1);
    add_op(tile, 1'b0, lb_tag, const_tag(3), -1, 1'b1, n_serial, dst);
    send_at("reuse replay order", start + 2 * EPOCH_CYCLES + 4);
    drain(400);

    // Check the plan
    for (int n = 0; n < 8; n++)
      if (issue_of(op_serial[n]) != issue_of(op_serial[0]) + n || !spec_of(op_serial[n]))
        fail($sformatf("reuse replay order lost its timing: op %0d for entry %0d issued at %0d, iss_spec %0d",
                       op_serial[n], n, issue_of(op_serial[n]), spec_of(op_serial[n])));
    if (issues_of(op_serial[reused]) != 1 || final_of(op_serial[reused]) >= issue_of(n_serial) || !spec_of(n_serial))
      fail($sformatf("reuse replay order lost its timing: entry %0d released at %0d, N issued at %0d, iss_spec %0d",
                     reused, final_of(op_serial[reused]), issue_of(n_serial), spec_of(n_serial)));

    // Check that the missing load shares LB's bin and that N holds its entry before the squash
    if (issue_of(miss_serial) - issue_of(lb_serial) >= EPOCH_CYCLES ||
        issue_of(n_serial) + 1 >= issue_of(miss_serial) + MISS_APPLY_CYCLES)
      fail($sformatf("reuse replay order lost its timing: LB %0d, missing load %0d, N %0d", issue_of(lb_serial),
                     issue_of(miss_serial), issue_of(n_serial)));

    // Check one replay each, in age order and at its exact cycle
    for (int n = 0, k = 0; n < 8; n++)
      if (n != reused) begin
        order[k] = op_serial[n];
        k++;
      end
    order[7] = n_serial;
    first_replay = issue_of(miss_serial) + MISS_APPLY_CYCLES + REPLAY_FIRST_OFFER;
    foreach (order[k]) begin
      if (issues_of(order[k]) != 2)
        fail($sformatf("reuse replay order in tile %0d, entry %0d: op %0d issued %0d times, expected one replay after the miss",
                       tile, reused, order[k], issues_of(order[k])));
      else if (last_issue_of(order[k]) != first_replay + 2 * k)
        fail($sformatf("reuse replay order in tile %0d, entry %0d: op %0d, rank %0d by age, replayed at %0d, expected %0d",
                       tile, reused, order[k], k, last_issue_of(order[k]), first_replay + 2 * k));
    end
    $display("[%0d] reuse replay order: N issued at %0d, replays from %0d to %0d", cycle, issue_of(n_serial),
             last_issue_of(order[0]), last_issue_of(order[7]));
  endtask

  task automatic test_reuse_replay_order();
    throttle_set(0);
    drain(400);
    for (int reused = 0; reused < 8; reused++) begin
      seq_reuse_replay_order(3, reused, reused % 2);
      seq_reuse_replay_order(7, reused, (reused + 1) % 2);
    end
  endtask

  // Number of the test process to start
  function automatic int test_number(string name);
    case (name)
      "workload":    return 0;
      "chains":      return 1;
      "loads":       return 2;
      "one_tile":    return 3;
      "reset_core":  return 4;
      "reset_apb":   return 5;
      "mbist":       return 6;
      "apb":         return 7;
      "random":      return 8;
      "mbist_fault": return 9;
      "slot_bound":  return 10;
      "bypass_cut_move": return 11;
      "replay_age_wrap": return 12;
      "replay_wakes_head": return 13;
      "bypass_spec": return 14;
      "mbist_held_head": return 15;
      "span_hold_head": return 16;
      "reuse_replay_order": return 17;
      default:      return -1;
    endcase
  endfunction

  // Tests named in +test, separated by commas, run in turn in one simulation
  string test_list [$];

  function automatic void read_tests();
    int from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // Start the next test of the list, or print the result and stop
  task automatic next_test();
    string name;
    bit repeated = 0;
    if (test_list.size() == 0) begin
      finish_run();
      return;
    end
    name = test_list.pop_front();
    foreach (test_list[n])
      if (test_list[n] == name)
        repeated = 1;
    if (test_number(name) < 0 || repeated) begin
      fail($sformatf("unknown or repeated test %s", name));
      finish_run();
      return;
    end
    if (run_test >= 0)
      $display("[%0d] test %s", cycle, name);
    run_test = test_number(name);
  endtask

  // Print the result and stop
  task automatic finish_run();
    $display("checks: %0d issues, %0d replays, %0d releases, %0d speculative, exact local %0d, exact remote %0d, dispatch bound %0d, exempt %0d",
             model.count_issue, model.count_replay, model.count_release, model.count_spec,
             model.count_exact_local, model.count_exact_remote, model.count_bound_dispatch, model.count_exempt);
    $display("loads: %0d issued, %0d missed; disp_ready low %0d cycles", load_issues, load_misses, ready_low_cycles);
    if (model.count_gap_low != 0)
      $display("throttle: %0d cycles held low by a gap, %0d gaps ended exactly, %0d groups placed a GAP write",
               model.count_gap_low, model.count_gap_exact, model.count_gap_placed);
    if (model.count_error_reads + model.count_error_clears != 0)
      $display("error status: %0d offences, %0d reads and %0d clears placed, %0d of them within one edge of a change",
               model.count_offences, model.count_error_reads, model.count_error_clears, model.count_error_met);
    if (model.errors != 0)
      $display("BENCH FAIL %0d errors in %s", model.errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_salt = 32'h3C6E_F372 ^ seed;
    group.salt = run_salt;
    read_faults();
    reset_generator();
    clear_schedule();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    read_tests();
    next_test();
  end

  // Each test runs in its own process, which keeps every generated routine small
  initial begin
    wait (run_test == 0);
    test_workload();
    next_test();
  end

  initial begin
    wait (run_test == 1);
    test_chains();
    next_test();
  end

  initial begin
    wait (run_test == 2);
    test_loads();
    next_test();
  end

  initial begin
    wait (run_test == 3);
    test_one_tile();
    next_test();
  end

  initial begin
    wait (run_test == 4);
    test_reset_core();
    next_test();
  end

  initial begin
    wait (run_test == 5);
    test_reset_apb();
    next_test();
  end

  initial begin
    wait (run_test == 6);
    test_mbist();
    next_test();
  end

  initial begin
    wait (run_test == 7);
    test_apb();
    next_test();
  end

  initial begin
    wait (run_test == 8);
    test_random();
    next_test();
  end

  initial begin
    wait (run_test == 9);
    test_mbist_fault();
    next_test();
  end

  initial begin
    wait (run_test == 10);
    test_slot_bound();
    next_test();
  end

  initial begin
    wait (run_test == 11);
    test_bypass_cut_move();
    next_test();
  end

  initial begin
    wait (run_test == 12);
    test_replay_age_wrap();
    next_test();
  end

  initial begin
    wait (run_test == 13);
    test_replay_wakes_head();
    next_test();
  end

  initial begin
    wait (run_test == 14);
    test_bypass_spec();
    next_test();
  end

  initial begin
    wait (run_test == 15);
    test_mbist_held_head();
    next_test();
  end

  initial begin
    wait (run_test == 16);
    test_span_hold_head();
    next_test();
  end

  initial begin
    wait (run_test == 17);
    test_reuse_replay_order();
    next_test();
  end

endmodule
