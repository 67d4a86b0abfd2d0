// Issue tile
module iq_tile #(
    parameter integer WINDOW_DEPTH = 8,
    parameter integer TILE_CHAINS = 9,
    parameter integer SHADOW_DEPTH = 16
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   load_pipe,
    input  wire                   scan_en,
    input  wire [TILE_CHAINS-1:0] scan_in,
    output wire [TILE_CHAINS-1:0] scan_out,

    input  wire                   in_valid,
    input  wire [2:0]             in_src_valid,
    input  wire [23:0]            in_src_tag,
    input  wire                   in_dst_valid,
    input  wire [7:0]             in_dst_tag,
    input  wire                   in_load,
    input  wire [5:0]             in_slot,

    input  wire [7:0]             clr_valid,
    input  wire [63:0]            clr_tag,

    input  wire [7:0]             wake_in_valid,
    input  wire [63:0]            wake_in_tag,
    input  wire [31:0]            wake_in_mask,
    input  wire [7:0]             wake_in_own,

    input  wire [1:0]             miss_valid,
    input  wire [15:0]            miss_tag,
    input  wire [3:0]             miss_bin,
    input  wire [1:0]             fill_valid,
    input  wire [15:0]            fill_tag,

    output wire                   iss_valid,
    output wire                   iss_replay,
    output wire                   iss_spec,
    output wire                   iss_load,
    output wire [1:0]             iss_bin,
    output wire [2:0]             iss_src_valid,
    output wire [23:0]            iss_src_tag,
    output wire                   iss_dst_valid,
    output wire [7:0]             iss_dst_tag,
    output wire [5:0]             iss_slot,

    output wire                   wake_out_valid,
    output wire [7:0]             wake_out_tag,
    output wire [3:0]             wake_out_mask,
    output wire                   wake_out_own,

    output wire [1:0]             free_valid,
    output wire [11:0]            free_slot,
    output wire                   credit_valid,
    output wire                   idle
);

    // Op fields as held in windows, shadow entries and the issue register
    localparam integer SRC_VALID = 0;
    localparam integer SRC_TAG = 3;
    localparam integer DST_VALID = 27;
    localparam integer DST_TAG = 28;
    localparam integer LOAD = 36;
    localparam integer SLOT = 37;
    localparam integer AGE = 43;
    localparam integer OP_WIDTH = 51;

    localparam integer WINDOWS = 4;
    localparam integer HEADS = WINDOWS + 1;
    localparam integer REPLAY = WINDOWS;
    localparam integer SHADOW_INDEX = $clog2(SHADOW_DEPTH);
    localparam integer EPOCH_CYCLES = 16;
    localparam integer EPOCH_BITS = $clog2(EPOCH_CYCLES);

    assign scan_out = {TILE_CHAINS{1'b0}};

    // Input registers
    reg in_valid_q;
    reg [2:0] in_src_valid_q;
    reg [23:0] in_src_tag_q;
    reg in_dst_valid_q;
    reg [7:0] in_dst_tag_q;
    reg in_load_q;
    reg [5:0] in_slot_q;
    reg [7:0] clr_valid_q;
    reg [63:0] clr_tag_q;
    reg [7:0] wake_valid_q;
    reg [63:0] wake_tag_q;
    reg [31:0] wake_mask_q;
    reg [7:0] wake_own_q;
    reg [1:0] miss_valid_q;
    reg [15:0] miss_tag_q;
    reg [3:0] miss_bin_q;
    reg [1:0] fill_valid_q;
    reg [15:0] fill_tag_q;

    always @(posedge clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
            clr_valid_q <= 8'b0;
            wake_valid_q <= 8'b0;
            miss_valid_q <= 2'b0;
            fill_valid_q <= 2'b0;
        end else begin
            in_valid_q <= in_valid;
            clr_valid_q <= clr_valid;
            wake_valid_q <= wake_in_valid;
            miss_valid_q <= miss_valid;
            fill_valid_q <= fill_valid;
        end
    end

    always @(posedge clk) begin
        in_src_valid_q <= in_src_valid;
        in_src_tag_q <= in_src_tag;
        in_dst_valid_q <= in_dst_valid;
        in_dst_tag_q <= in_dst_tag;
        in_load_q <= in_load;
        in_slot_q <= in_slot;
        clr_tag_q <= clr_tag;
        wake_tag_q <= wake_in_tag;
        wake_mask_q <= wake_in_mask;
        wake_own_q <= wake_in_own;
        miss_tag_q <= miss_tag;
        miss_bin_q <= miss_bin;
        fill_tag_q <= fill_tag;
    end

    // Epoch counter
    reg [EPOCH_BITS-1:0] epoch_cycle_q;
    reg epoch_parity_q;

    always @(posedge clk) begin
        if (rst) begin
            epoch_cycle_q <= {EPOCH_BITS{1'b0}};
            epoch_parity_q <= 1'b0;
        end else begin
            epoch_cycle_q <= epoch_cycle_q + 1'b1;
            if (&epoch_cycle_q) begin
                epoch_parity_q <= ~epoch_parity_q;
            end
        end
    end

    // Bins of the current parity die in the first cycle of an epoch. Wakeups
    // that arrive in the first three cycles were sent before that cycle, so
    // the same bins are stripped from them too.
    wire [3:0] parity_bins = epoch_parity_q ? 4'b1010 : 4'b0101;
    wire [3:0] dead_bins = (epoch_cycle_q == {EPOCH_BITS{1'b0}}) ? parity_bins : 4'b0000;
    wire [3:0] stale_bins = (epoch_cycle_q < 3) ? parity_bins : 4'b0000;

    // Miss history
    wire [3:0] miss_bins = ({4{miss_valid_q[0]}} & (4'b0001 << miss_bin_q[1:0])) | ({4{miss_valid_q[1]}} & (4'b0001 << miss_bin_q[3:2]));
    reg [3:0] miss_bins_1;
    reg [3:0] miss_bins_2;
    reg [3:0] miss_bins_3;

    always @(posedge clk) begin
        if (rst) begin
            miss_bins_1 <= 4'b0;
            miss_bins_2 <= 4'b0;
            miss_bins_3 <= 4'b0;
        end else begin
            miss_bins_1 <= miss_bins;
            miss_bins_2 <= miss_bins_1;
            miss_bins_3 <= miss_bins_2;
        end
    end

    // Filter arriving wakeups
    // A wakeup sent in the cycle of a miss or in the three before it may hold
    // the missed bin, and is dropped unless the bin is the load's own.
    wire [3:0] drop_bins = miss_bins | miss_bins_1 | miss_bins_2 | miss_bins_3;
    reg [7:0] wake_accept;
    reg [31:0] wake_mask_live;
    integer lane;

    // Only tiles 3 and 7 issue loads, so only their lanes can carry an own
    // bin. The other own bits are ignored, which saves six write lanes of the
    // scoreboard own flags.
    localparam [7:0] LOAD_LANES = 8'b1000_1000;
    wire [7:0] wake_own_live = wake_own_q & LOAD_LANES;

    always @* begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            wake_accept[lane] = wake_valid_q[lane] & (wake_own_live[lane] | ~|(wake_mask_q[lane*4 +: 4] & drop_bins));
            wake_mask_live[lane*4 +: 4] = wake_mask_q[lane*4 +: 4] & ~stale_bins;
        end
    end

    // Windows and replay head
    wire [OP_WIDTH*HEADS-1:0] head_op;
    wire [HEADS-1:0] head_valid;
    wire [WINDOWS-1:0] window_full;
    wire [WINDOWS-1:0] window_empty;
    wire [WINDOWS-1:0] window_push;
    wire [WINDOWS-1:0] window_pop;
    wire [OP_WIDTH*WINDOWS-1:0] window_push_op;

    // Ages are compared modulo 256, so no live op may fall 128 entries
    // behind the next age. While one is SPAN_HOLD or more behind, the tile
    // returns no credit, and the spine can then send at most WINDOW_DEPTH
    // more ops.
    localparam [7:0] SPAN_HOLD = 8'd96;
    reg [7:0] age_q;

    always @(posedge clk) begin
        if (rst) begin
            age_q <= 8'd0;
        end else if (in_valid_q) begin
            age_q <= age_q + 8'd1;
        end
    end

    assign window_push_op[0 +: OP_WIDTH] = {age_q, in_slot_q, in_load_q, in_dst_tag_q, in_dst_valid_q, in_src_tag_q, in_src_valid_q};
    assign window_push[0] = in_valid_q;

    genvar window;
    generate
        for (window = 0; window < WINDOWS; window = window + 1) begin : g_window
            if (window > 0) begin : g_cascade
                assign window_push_op[window*OP_WIDTH +: OP_WIDTH] = head_op[(window-1)*OP_WIDTH +: OP_WIDTH];
            end
            iq_window #(
                .DEPTH(WINDOW_DEPTH),
                .WIDTH(OP_WIDTH)
            ) u_window (
                .clk(clk),
                .rst(rst),
                .push(window_push[window]),
                .push_op(window_push_op[window*OP_WIDTH +: OP_WIDTH]),
                .pop(window_pop[window]),
                .head_valid(head_valid[window]),
                .head_op(head_op[window*OP_WIDTH +: OP_WIDTH]),
                .full(window_full[window]),
                .empty(window_empty[window])
            );
        end
    endgenerate

    // Issue register
    reg issue_valid_q;
    reg issue_replay_q;
    reg issue_spec_q;
    reg [1:0] issue_bin_q;
    reg [OP_WIDTH-1:0] issue_op_q;
    reg [SHADOW_INDEX-1:0] issue_index_q;
    reg bypass_valid_q;
    reg wake_valid_out_q;
    reg free_issue_q;

    // Read the masks of the issued op
    // The op selected two cycles ago is written to the scoreboard only at
    // the end of this cycle, so its mask is bypassed to the sources here.
    wire [11:0] score_mask;
    reg [3:0] inherited_mask;
    reg write_valid_q;
    reg [7:0] write_tag_q;
    reg [3:0] write_mask_q;
    reg write_ready_q;
    reg write_own_q;
    integer bypass_source;

    always @* begin
        inherited_mask = 4'b0000;
        for (bypass_source = 0; bypass_source < 3; bypass_source = bypass_source + 1) begin
            if (issue_op_q[SRC_VALID+bypass_source]) begin
                if (write_valid_q && write_tag_q == issue_op_q[SRC_TAG+8*bypass_source +: 8]) begin
                    inherited_mask = inherited_mask | write_mask_q;
                end else begin
                    inherited_mask = inherited_mask | score_mask[bypass_source*4 +: 4];
                end
            end
        end
    end

    // Work out the mask of the issued op
    wire [3:0] load_mask = 4'b0001 << issue_bin_q;
    wire issue_load = issue_op_q[LOAD];
    wire [3:0] result_mask = (issue_load ? load_mask : inherited_mask) & ~dead_bins;
    wire result_squash = ~issue_load & |(result_mask & (miss_bins | miss_bins_1));

    // Hold the scoreboard write for one cycle
    // The mask read then has a cycle of its own, and the write reaches all
    // 256 registers from flops. A miss in the cycle of the write kills it as
    // it would kill a register.
    always @(posedge clk) begin
        if (rst) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= issue_valid_q & issue_op_q[DST_VALID];
        end
        write_tag_q <= issue_op_q[DST_TAG +: 8];
        write_mask_q <= result_mask;
        write_ready_q <= ~result_squash;
        write_own_q <= issue_load;
    end

    wire write_killed = ~write_own_q & |(write_mask_q & miss_bins);
    wire write_ready = write_ready_q & ~write_killed;
    wire write_spec = |write_mask_q;

    // Scoreboard
    wire [HEADS*3*8-1:0] read_tag;
    wire [HEADS*3-1:0] score_ready;
    wire [HEADS*3-1:0] score_spec;

    genvar head;
    generate
        for (head = 0; head < HEADS; head = head + 1) begin : g_read
            assign read_tag[head*24 +: 24] = head_op[head*OP_WIDTH+SRC_TAG +: 24];
        end
    endgenerate

    iq_scoreboard #(
        .HEAD_PORTS(HEADS * 3),
        .MASK_PORTS(3)
    ) u_scoreboard (
        .clk(clk),
        .rst(rst),
        .clr_valid(clr_valid_q),
        .clr_tag(clr_tag_q),
        .wake_valid(wake_accept),
        .wake_tag(wake_tag_q),
        .wake_mask(wake_mask_live),
        .wake_own(wake_own_live),
        .miss_valid(miss_valid_q),
        .miss_tag(miss_tag_q),
        .miss_bins(miss_bins),
        .fill_valid(fill_valid_q),
        .fill_tag(fill_tag_q),
        .dead_bins(dead_bins),
        .local_valid(write_valid_q),
        .local_tag(write_tag_q),
        .local_ready(write_ready),
        .local_mask(write_mask_q & ~dead_bins),
        .local_own(write_own_q),
        .head_tag(read_tag),
        .head_ready(score_ready),
        .head_spec(score_spec),
        .mask_tag(issue_op_q[SRC_TAG +: 24]),
        .mask_value(score_mask)
    );

    // Shadow buffer
    wire shadow_room_one;
    wire shadow_room_two;
    wire shadow_empty;
    wire shadow_far;
    wire replay_valid;
    wire [SHADOW_INDEX-1:0] replay_index;
    wire release_valid;
    wire [5:0] release_slot;
    wire [HEADS-1:0] select;
    wire [HEADS-1:0] head_ready;
    wire [HEADS-1:0] head_spec;
    wire shadow_enter = issue_valid_q & issue_spec_q & ~issue_replay_q;
    wire shadow_update = issue_valid_q & issue_spec_q & issue_replay_q;

    assign head_valid[REPLAY] = replay_valid;

    iq_shadow #(
        .DEPTH(SHADOW_DEPTH),
        .WIDTH(OP_WIDTH),
        .SLOT(SLOT),
        .AGE(AGE),
        .FAR_BEHIND(SPAN_HOLD)
    ) u_shadow (
        .clk(clk),
        .rst(rst),
        .enter(shadow_enter),
        .enter_op(issue_op_q),
        .update(shadow_update),
        .update_index(issue_index_q),
        .result_mask(result_mask),
        .result_squash(result_squash),
        .replay_take(select[REPLAY]),
        .replay_ready(head_ready[REPLAY]),
        .replay_spec(head_spec[REPLAY]),
        .miss_bins(miss_bins),
        .dead_bins(dead_bins),
        .replay_valid(replay_valid),
        .replay_index(replay_index),
        .replay_op(head_op[REPLAY*OP_WIDTH +: OP_WIDTH]),
        .room_one(shadow_room_one),
        .room_two(shadow_room_two),
        .empty(shadow_empty),
        .age_now(age_q),
        .far(shadow_far),
        .release_valid(release_valid),
        .release_slot(release_slot)
    );

    // An op selected last cycle takes its shadow entry only at the end of
    // this cycle, so it is counted against the free entries here.
    wire shadow_room = shadow_enter ? shadow_room_two : shadow_room_one;

    // Check heads
    // A source is ready in the scoreboard, or by the bypass of the op
    // selected in the last cycle, or by the held write of the op selected in
    // the cycle before. Its speculation comes from the same place, because
    // a register that is not ready may still hold the mask of a squashed
    // producer.
    wire bypass_spec = issue_spec_q | issue_load;
    wire [HEADS-1:0] can_issue;
    wire [WINDOWS-1:0] head_load;
    wire [HEADS*3-1:0] source_ready;
    wire [HEADS*3-1:0] source_spec;

    genvar source;
    generate
        for (head = 0; head < HEADS; head = head + 1) begin : g_check
            wire [OP_WIDTH-1:0] op = head_op[head*OP_WIDTH +: OP_WIDTH];
            for (source = 0; source < 3; source = source + 1) begin : g_source
                wire [7:0] tag = op[SRC_TAG+8*source +: 8];
                wire used = op[SRC_VALID+source];
                wire bypass_hit = bypass_valid_q & (issue_op_q[DST_TAG +: 8] == tag);
                wire pending_hit = write_valid_q & (write_tag_q == tag);
                assign source_ready[head*3+source] = ~used | score_ready[head*3+source] | bypass_hit | (pending_hit & write_ready_q);
                assign source_spec[head*3+source] = used & ((score_ready[head*3+source] & score_spec[head*3+source]) | (bypass_hit & bypass_spec) | (pending_hit & write_spec));
            end
            assign head_ready[head] = head_valid[head] & (&source_ready[head*3 +: 3]);
            assign head_spec[head] = |source_spec[head*3 +: 3];
            if (head == REPLAY) begin : g_replay
                assign can_issue[head] = head_ready[head];
            end else begin : g_window
                assign head_load[head] = op[LOAD];
                assign can_issue[head] = head_ready[head] & ~(head_load[head] & head_spec[head]) & (~head_spec[head] | shadow_room);
            end
        end
    endgenerate

    // Select oldest first
    // Window heads are in age order by position, and the replay head is
    // compared by age with the window head that wins among the windows.
    wire [WINDOWS-1:0] replay_older;
    wire [WINDOWS-1:0] window_wins;

    generate
        for (window = 0; window < WINDOWS; window = window + 1) begin : g_age
            wire [7:0] age_difference = head_op[REPLAY*OP_WIDTH+AGE +: 8] - head_op[window*OP_WIDTH+AGE +: 8];
            assign replay_older[window] = age_difference[7];
        end
    endgenerate

    assign window_wins[3] = can_issue[3];
    assign window_wins[2] = can_issue[2] & ~can_issue[3];
    assign window_wins[1] = can_issue[1] & ~|can_issue[3:2];
    assign window_wins[0] = can_issue[0] & ~|can_issue[3:1];

    wire replay_wins = can_issue[REPLAY] & (~|can_issue[WINDOWS-1:0] | |(window_wins & replay_older));

    assign select[WINDOWS-1:0] = window_wins & ~({WINDOWS{can_issue[REPLAY]}} & replay_older);
    assign select[REPLAY] = replay_wins;

    wire select_any = |select;
    wire select_spec = |(select & head_spec);
    reg [OP_WIDTH-1:0] select_op;
    integer candidate;

    always @* begin
        select_op = {OP_WIDTH{1'b0}};
        for (candidate = 0; candidate < HEADS; candidate = candidate + 1) begin
            select_op = select_op | ({OP_WIDTH{select[candidate]}} & head_op[candidate*OP_WIDTH +: OP_WIDTH]);
        end
    end

    // Find heads woken in this cycle
    // A head whose source is woken in this cycle stays where it is, so that
    // it issues from its head in the next cycle. Wakeups and fills are
    // compared here, and each possible producer of the local select is
    // compared ahead of the select.
    genvar producer;
    wire [(WINDOWS-1)*HEADS-1:0] stay_after;
    wire [WINDOWS-2:0] stay_alone;

    generate
        for (head = 0; head < WINDOWS - 1; head = head + 1) begin : g_stay
            wire [2:0] external_wake;
            for (source = 0; source < 3; source = source + 1) begin : g_external
                wire [7:0] tag = head_op[head*OP_WIDTH+SRC_TAG+8*source +: 8];
                wire [7:0] wake_match;
                wire [1:0] fill_match;
                for (producer = 0; producer < 8; producer = producer + 1) begin : g_lane
                    assign wake_match[producer] = wake_accept[producer] & (wake_tag_q[producer*8 +: 8] == tag);
                end
                for (producer = 0; producer < 2; producer = producer + 1) begin : g_fill
                    assign fill_match[producer] = fill_valid_q[producer] & (fill_tag_q[producer*8 +: 8] == tag);
                end
                assign external_wake[source] = |wake_match | |fill_match;
            end
            wire [2:0] awake = source_ready[head*3 +: 3] | external_wake;
            for (producer = 0; producer < HEADS; producer = producer + 1) begin : g_producer
                wire [OP_WIDTH-1:0] producer_op = head_op[producer*OP_WIDTH +: OP_WIDTH];
                wire [2:0] match;
                // Skip a producer whose bypass will be cut
                wire producer_cut = head_spec[producer] & ~producer_op[LOAD] & |miss_valid_q;
                for (source = 0; source < 3; source = source + 1) begin : g_match
                    assign match[source] = producer_op[DST_VALID] & ~producer_cut & (producer_op[DST_TAG +: 8] == head_op[head*OP_WIDTH+SRC_TAG+8*source +: 8]);
                end
                assign stay_after[head*HEADS+producer] = &(awake | match);
            end
            assign stay_alone[head] = &awake;
        end
    endgenerate

    // Resolve the cascade for each possible select
    // Moves depend on the select only through which head leaves and which
    // producer wakes a head, so the cascade is worked out for every candidate
    // and for no select, and the select then picks one result. This keeps the
    // cascade off the end of the loop.
    wire [WINDOWS*(HEADS+1)-1:0] pop_choice;
    wire [(WINDOWS-1)*(HEADS+1)-1:0] move_choice;
    genvar choice;

    generate
        for (choice = 0; choice <= HEADS; choice = choice + 1) begin : g_choice
            localparam [HEADS:0] CHOSEN = 1 << choice;
            wire [WINDOWS-2:0] want;
            wire [WINDOWS-1:0] pop;
            wire [WINDOWS-2:0] move;
            for (window = 0; window < WINDOWS - 1; window = window + 1) begin : g_want
                if (choice < HEADS) begin : g_woken
                    assign want[window] = head_valid[window] & ~stay_after[window*HEADS+choice];
                end else begin : g_alone
                    assign want[window] = head_valid[window] & ~stay_alone[window];
                end
            end
            assign pop[3] = CHOSEN[3];
            assign move[2] = want[2] & (~window_full[3] | pop[3]);
            assign pop[2] = CHOSEN[2] | move[2];
            assign move[1] = want[1] & (~window_full[2] | pop[2]);
            assign pop[1] = CHOSEN[1] | move[1];
            assign move[0] = want[0] & (~window_full[1] | pop[1]);
            assign pop[0] = CHOSEN[0] | move[0];
            assign pop_choice[choice*WINDOWS +: WINDOWS] = pop;
            assign move_choice[choice*(WINDOWS-1) +: WINDOWS-1] = move;
        end
    endgenerate

    reg [WINDOWS-1:0] leave;
    reg [WINDOWS-2:0] move;

    always @* begin
        leave = pop_choice[HEADS*WINDOWS +: WINDOWS] & {WINDOWS{~select_any}};
        move = move_choice[HEADS*(WINDOWS-1) +: WINDOWS-1] & {(WINDOWS-1){~select_any}};
        for (candidate = 0; candidate < HEADS; candidate = candidate + 1) begin
            leave = leave | (pop_choice[candidate*WINDOWS +: WINDOWS] & {WINDOWS{select[candidate]}});
            move = move | (move_choice[candidate*(WINDOWS-1) +: WINDOWS-1] & {(WINDOWS-1){select[candidate]}});
        end
    end

    assign window_pop = leave;
    assign window_push[WINDOWS-1:1] = move;

    // Load the issue register
    // A speculative op selected in the cycle of a miss may hold the missed
    // bin, and its mask is not known yet, so its bypass is cut.
    always @(posedge clk) begin
        if (rst) begin
            issue_valid_q <= 1'b0;
            issue_replay_q <= 1'b0;
            issue_spec_q <= 1'b0;
            bypass_valid_q <= 1'b0;
            wake_valid_out_q <= 1'b0;
            free_issue_q <= 1'b0;
        end else begin
            issue_valid_q <= select_any;
            issue_replay_q <= select[REPLAY];
            issue_spec_q <= select_spec;
            bypass_valid_q <= select_op[DST_VALID] & ~(select_spec & ~select_op[LOAD] & |miss_valid_q);
            wake_valid_out_q <= select_op[DST_VALID];
            free_issue_q <= select_any & ~select_spec;
        end
    end

    always @(posedge clk) begin
        issue_op_q <= select_op;
        issue_bin_q <= {load_pipe, epoch_parity_q};
        issue_index_q <= replay_index;
    end

    // Send the mask one cycle after the tag
    reg [3:0] wake_mask_out_q;
    reg wake_own_out_q;

    always @(posedge clk) begin
        if (rst) begin
            wake_mask_out_q <= 4'b0;
            wake_own_out_q <= 1'b0;
        end else begin
            wake_mask_out_q <= result_mask & {4{issue_valid_q}};
            wake_own_out_q <= issue_load & issue_valid_q;
        end
    end

    // Find live ops far behind the next age
    wire [WINDOWS:0] far_behind;

    generate
        for (window = 0; window < WINDOWS; window = window + 1) begin : g_span
            wire [7:0] behind = age_q - head_op[window*OP_WIDTH+AGE +: 8];
            assign far_behind[window] = head_valid[window] & (behind >= SPAN_HOLD);
        end
    endgenerate

    wire [7:0] issue_behind = age_q - issue_op_q[AGE +: 8];
    assign far_behind[WINDOWS] = issue_valid_q & (issue_behind >= SPAN_HOLD);
    wire span_hold = |far_behind | shadow_far;

    // Return credits and report idle
    // Credits of entries that leave W0 during a hold are owed and returned
    // one a cycle after it.
    localparam integer OWED_BITS = $clog2(WINDOW_DEPTH + 1);
    reg credit_q;
    reg [OWED_BITS-1:0] owed_q;
    reg idle_q;

    wire owed_any = |owed_q;
    wire credit_give = (leave[0] | owed_any) & ~span_hold;

    always @(posedge clk) begin
        if (rst) begin
            credit_q <= 1'b0;
            owed_q <= {OWED_BITS{1'b0}};
            idle_q <= 1'b1;
        end else begin
            credit_q <= credit_give;
            if (leave[0] & span_hold) begin
                owed_q <= owed_q + 1'b1;
            end else if (~leave[0] & credit_give) begin
                owed_q <= owed_q - 1'b1;
            end
            idle_q <= ~in_valid_q & (&window_empty) & shadow_empty & ~issue_valid_q & ~owed_any;
        end
    end

    // Outputs
    assign iss_valid = issue_valid_q;
    assign iss_replay = issue_replay_q;
    assign iss_spec = issue_spec_q;
    assign iss_load = issue_op_q[LOAD];
    assign iss_bin = issue_bin_q;
    assign iss_src_valid = issue_op_q[SRC_VALID +: 3];
    assign iss_src_tag = issue_op_q[SRC_TAG +: 24];
    assign iss_dst_valid = issue_op_q[DST_VALID];
    assign iss_dst_tag = issue_op_q[DST_TAG +: 8];
    assign iss_slot = issue_op_q[SLOT +: 6];

    assign wake_out_valid = wake_valid_out_q;
    assign wake_out_tag = issue_op_q[DST_TAG +: 8];
    assign wake_out_mask = wake_mask_out_q;
    assign wake_out_own = wake_own_out_q;

    assign free_valid = {release_valid, free_issue_q};
    assign free_slot = {release_slot, issue_op_q[SLOT +: 6]};
    assign credit_valid = credit_q;
    assign idle = idle_q;

endmodule
