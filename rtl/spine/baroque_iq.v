// Baroque-IQ issue scheduler

module baroque_iq #(
    parameter SCAN_CHAINS  = 85,
    parameter TILE_CHAINS  = 9,
    parameter WINDOW_DEPTH = 8
) (
    input                    clk,
    input                    rst_n,
    input                    pclk,
    input                    presetn,
    input                    scan_clk,
    input                    test_mode,
    input                    scan_en,
    input  [SCAN_CHAINS-1:0] scan_in,
    output [SCAN_CHAINS-1:0] scan_out,
    input  [7:0]             disp_valid,
    output                   disp_ready,
    input  [23:0]            disp_tile,
    input  [23:0]            disp_src_valid,
    input  [191:0]           disp_src_tag,
    input  [7:0]             disp_dst_valid,
    input  [63:0]            disp_dst_tag,
    input  [7:0]             disp_load,
    input  [511:0]           disp_payload,
    output [7:0]             iss_valid,
    output [7:0]             iss_replay,
    output [7:0]             iss_spec,
    output [47:0]            iss_slot,
    output [7:0]             iss_load,
    output [23:0]            iss_src_valid,
    output [191:0]           iss_src_tag,
    output [7:0]             iss_dst_valid,
    output [63:0]            iss_dst_tag,
    output [511:0]           iss_payload,
    output [7:0]             rel_valid,
    output [47:0]            rel_slot,
    input  [1:0]             lp_miss_valid,
    input  [15:0]            lp_miss_tag,
    input  [1:0]             lp_fill_valid,
    input  [15:0]            lp_fill_tag,
    input                    apb_psel,
    input                    apb_penable,
    input                    apb_pwrite,
    input  [11:0]            apb_paddr,
    input  [31:0]            apb_pwdata,
    input  [3:0]             apb_pstrb,
    input  [2:0]             apb_pprot,
    output [31:0]            apb_prdata,
    output                   apb_pready,
    output                   apb_pslverr
);

    // Clock roots
    wire         shift_select;
    wire [4:0]   shift_phase;
    wire [3:0]   pair_clock;
    wire         spine_clock;
    wire         apb_clock;

    // Resets
    wire         core_reset;
    reg          core_reset_delayed_q;
    wire         spine_reset;
    wire         apb_reset;
    wire [7:0]   tile_reset;

    // Group buffer and crossbar
    wire         dispatch_hold;
    wire [3:0]   dispatch_gap;
    wire         gap_running;
    wire [31:0]  group_pending;
    wire [15:0]  group_older;
    wire [255:0] group_tile;
    wire [95:0]  group_src_valid;
    wire [767:0] group_src_tag;
    wire [31:0]  group_dst_valid;
    wire [255:0] group_dst_tag;
    wire [31:0]  group_load;
    wire [2047:0] group_payload;
    wire         group_empty;
    wire [31:0]  picked;
    wire [7:0]   slot_available;
    wire [7:0]   credit_available;
    wire [7:0]   tile_open;
    wire [47:0]  tile_slot;
    wire [7:0]   crossbar_valid;
    wire [23:0]  crossbar_src_valid;
    wire [191:0] crossbar_src_tag;
    wire [7:0]   crossbar_dst_valid;
    wire [63:0]  crossbar_dst_tag;
    wire [7:0]   crossbar_load;
    wire [47:0]  crossbar_slot;
    wire [511:0] crossbar_payload;

    // Clears and load lane errors
    wire [7:0]   clear_valid;
    wire [63:0]  clear_tag;
    wire         load_error;
    wire [2:0]   load_error_tile;
    wire [2:0]   load_error_lane;
    wire [7:0]   clr_valid;
    wire [63:0]  clr_tag;

    // Column registers toward the tiles
    wire [7:0]   in_valid;
    wire [23:0]  in_src_valid;
    wire [191:0] in_src_tag;
    wire [7:0]   in_dst_valid;
    wire [63:0]  in_dst_tag;
    wire [7:0]   in_load;
    wire [47:0]  in_slot;
    wire [7:0]   wake_valid;
    wire [63:0]  wake_tag;
    wire [63:0]  wake_in_valid;
    wire [511:0] wake_in_tag;
    wire [255:0] wake_in_mask;
    wire [63:0]  wake_in_own;

    // Tile outputs
    wire [7:0]   tile_iss_valid;
    wire [7:0]   tile_iss_replay;
    wire [7:0]   tile_iss_spec;
    wire [7:0]   tile_iss_load;
    wire [15:0]  tile_iss_bin;
    wire [23:0]  tile_iss_src_valid;
    wire [191:0] tile_iss_src_tag;
    wire [7:0]   tile_iss_dst_valid;
    wire [63:0]  tile_iss_dst_tag;
    wire [47:0]  tile_iss_slot;
    wire [7:0]   tile_wake_valid;
    wire [63:0]  tile_wake_tag;
    wire [31:0]  tile_wake_mask;
    wire [7:0]   tile_wake_own;
    wire [15:0]  tile_free_valid;
    wire [95:0]  tile_free_slot;
    wire [7:0]   tile_credit_valid;
    wire [7:0]   tile_idle;

    // Column registers from the tiles
    wire [7:0]   issue_valid;
    wire [7:0]   issue_replay;
    wire [7:0]   issue_spec;
    wire [7:0]   issue_load;
    wire [15:0]  issue_bin;
    wire [23:0]  issue_src_valid;
    wire [191:0] issue_src_tag;
    wire [7:0]   issue_dst_valid;
    wire [63:0]  issue_dst_tag;
    wire [47:0]  issue_slot;
    wire [15:0]  free_valid;
    wire [95:0]  free_slot;
    wire [7:0]   credit_valid;
    wire [7:0]   release_valid;
    wire [47:0]  release_slot;
    wire [511:0] ram_read_data;

    // Misses and fills
    wire [1:0]   miss_valid;
    wire [15:0]  miss_tag;
    wire [3:0]   miss_bin;
    wire [1:0]   fill_valid;
    wire [15:0]  fill_tag;
    wire [1:0]   tile_miss_valid;
    wire [15:0]  tile_miss_tag;
    wire [3:0]   tile_miss_bin;
    wire [1:0]   tile_fill_valid;
    wire [15:0]  tile_fill_tag;

    // Memory test
    wire         mbist_start;
    wire         mbist_busy;
    wire         mbist_done;
    wire         mbist_fail;
    wire [7:0]   mbist_result;
    wire         mbist_draining;
    wire         drained;
    wire         bist_mode;
    wire         bist_write_enable;
    wire         bist_read_enable;
    wire [5:0]   bist_address;
    wire [63:0]  bist_write_data;

    genvar k;
    genvar lane;

    // Phase generator and clock multiplexers
    assign shift_select = test_mode & scan_en;

    iq_phase_gen u_phase_gen (
        .scan_clk(scan_clk),
        .scan_en (scan_en),
        .phase   (shift_phase)
    );

    iq_clock_mux u_clock_mux_pair0 (
        .clk0   (clk),
        .clk1   (shift_phase[0]),
        .select (shift_select),
        .clk_out(pair_clock[0])
    );

    iq_clock_mux u_clock_mux_pair1 (
        .clk0   (clk),
        .clk1   (shift_phase[1]),
        .select (shift_select),
        .clk_out(pair_clock[1])
    );

    iq_clock_mux u_clock_mux_pair2 (
        .clk0   (clk),
        .clk1   (shift_phase[2]),
        .select (shift_select),
        .clk_out(pair_clock[2])
    );

    iq_clock_mux u_clock_mux_pair3 (
        .clk0   (clk),
        .clk1   (shift_phase[3]),
        .select (shift_select),
        .clk_out(pair_clock[3])
    );

    iq_clock_mux u_clock_mux_spine (
        .clk0   (clk),
        .clk1   (shift_phase[4]),
        .select (shift_select),
        .clk_out(spine_clock)
    );

    // The APB domain takes the spine root in both test modes, so capture runs on clk alone
    iq_clock_mux u_clock_mux_apb (
        .clk0   (pclk),
        .clk1   (spine_clock),
        .select (test_mode),
        .clk_out(apb_clock)
    );

    // Reset synchronisers
    iq_reset_sync u_reset_sync_core (
        .clk    (spine_clock),
        .reset_n(rst_n),
        .reset  (core_reset)
    );

    iq_reset_sync u_reset_sync_apb (
        .clk    (apb_clock),
        .reset_n(presetn),
        .reset  (apb_reset)
    );

    // Hold the spine in reset until the tiles leave it, so that no stale tile output is taken
    always @(posedge spine_clock) begin
        core_reset_delayed_q <= core_reset;
    end

    assign spine_reset = core_reset | core_reset_delayed_q;

    // Dispatch input register and group buffer
    assign dispatch_hold = mbist_busy | mbist_draining;

    iq_dispatch u_dispatch (
        .clk            (spine_clock),
        .reset          (spine_reset),
        .test_enable    (shift_select),
        .hold           (dispatch_hold),
        .gap            (dispatch_gap),
        .gap_running    (gap_running),
        .disp_valid     (disp_valid),
        .disp_ready     (disp_ready),
        .disp_tile      (disp_tile),
        .disp_src_valid (disp_src_valid),
        .disp_src_tag   (disp_src_tag),
        .disp_dst_valid (disp_dst_valid),
        .disp_dst_tag   (disp_dst_tag),
        .disp_load      (disp_load),
        .disp_payload   (disp_payload),
        .picked         (picked),
        .group_pending  (group_pending),
        .group_older    (group_older),
        .group_tile     (group_tile),
        .group_src_valid(group_src_valid),
        .group_src_tag  (group_src_tag),
        .group_dst_valid(group_dst_valid),
        .group_dst_tag  (group_dst_tag),
        .group_load     (group_load),
        .group_payload  (group_payload),
        .group_empty    (group_empty),
        .clear_valid    (clear_valid),
        .clear_tag      (clear_tag),
        .load_error     (load_error),
        .load_error_tile(load_error_tile),
        .load_error_lane(load_error_lane)
    );

    // Crossbar
    iq_crossbar u_crossbar (
        .clk               (spine_clock),
        .reset             (spine_reset),
        .group_pending     (group_pending),
        .group_older       (group_older),
        .group_tile        (group_tile),
        .group_src_valid   (group_src_valid),
        .group_src_tag     (group_src_tag),
        .group_dst_valid   (group_dst_valid),
        .group_dst_tag     (group_dst_tag),
        .group_load        (group_load),
        .group_payload     (group_payload),
        .tile_open         (tile_open),
        .tile_slot         (tile_slot),
        .picked            (picked),
        .crossbar_valid    (crossbar_valid),
        .crossbar_src_valid(crossbar_src_valid),
        .crossbar_src_tag  (crossbar_src_tag),
        .crossbar_dst_valid(crossbar_dst_valid),
        .crossbar_dst_tag  (crossbar_dst_tag),
        .crossbar_load     (crossbar_load),
        .crossbar_slot     (crossbar_slot),
        .crossbar_payload  (crossbar_payload)
    );

    // Slot free lists and window credits
    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_tile_budget
            iq_slot_free_list u_free_list (
                .clk        (spine_clock),
                .reset      (spine_reset),
                .taken_valid(crossbar_valid[k]),
                .taken_slot (crossbar_slot[k*6 +: 6]),
                .free_valid (free_valid[k*2 +: 2]),
                .free_slot  (free_slot[k*12 +: 12]),
                .available  (slot_available[k]),
                .slot       (tile_slot[k*6 +: 6])
            );

            iq_credit_counter #(
                .WINDOW_DEPTH(WINDOW_DEPTH)
            ) u_credit_counter (
                .clk      (spine_clock),
                .reset    (spine_reset),
                .take     (crossbar_valid[k]),
                .give     (credit_valid[k]),
                .available(credit_available[k])
            );

            assign tile_open[k] = slot_available[k] & credit_available[k];
        end
    endgenerate

    // Column registers
    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_column
            iq_column u_column (
                .clk               (spine_clock),
                .core_reset        (core_reset),
                .reset             (spine_reset),
                .tile_reset        (tile_reset[k]),
                .crossbar_valid    (crossbar_valid[k]),
                .crossbar_src_valid(crossbar_src_valid[k*3 +: 3]),
                .crossbar_src_tag  (crossbar_src_tag[k*24 +: 24]),
                .crossbar_dst_valid(crossbar_dst_valid[k]),
                .crossbar_dst_tag  (crossbar_dst_tag[k*8 +: 8]),
                .crossbar_load     (crossbar_load[k]),
                .crossbar_slot     (crossbar_slot[k*6 +: 6]),
                .in_valid          (in_valid[k]),
                .in_src_valid      (in_src_valid[k*3 +: 3]),
                .in_src_tag        (in_src_tag[k*24 +: 24]),
                .in_dst_valid      (in_dst_valid[k]),
                .in_dst_tag        (in_dst_tag[k*8 +: 8]),
                .in_load           (in_load[k]),
                .in_slot           (in_slot[k*6 +: 6]),
                .tile_iss_valid    (tile_iss_valid[k]),
                .tile_iss_replay   (tile_iss_replay[k]),
                .tile_iss_spec     (tile_iss_spec[k]),
                .tile_iss_load     (tile_iss_load[k]),
                .tile_iss_bin      (tile_iss_bin[k*2 +: 2]),
                .tile_iss_src_valid(tile_iss_src_valid[k*3 +: 3]),
                .tile_iss_src_tag  (tile_iss_src_tag[k*24 +: 24]),
                .tile_iss_dst_valid(tile_iss_dst_valid[k]),
                .tile_iss_dst_tag  (tile_iss_dst_tag[k*8 +: 8]),
                .tile_iss_slot     (tile_iss_slot[k*6 +: 6]),
                .issue_valid       (issue_valid[k]),
                .issue_replay      (issue_replay[k]),
                .issue_spec        (issue_spec[k]),
                .issue_load        (issue_load[k]),
                .issue_bin         (issue_bin[k*2 +: 2]),
                .issue_src_valid   (issue_src_valid[k*3 +: 3]),
                .issue_src_tag     (issue_src_tag[k*24 +: 24]),
                .issue_dst_valid   (issue_dst_valid[k]),
                .issue_dst_tag     (issue_dst_tag[k*8 +: 8]),
                .issue_slot        (issue_slot[k*6 +: 6]),
                .tile_free_valid   (tile_free_valid[k*2 +: 2]),
                .tile_free_slot    (tile_free_slot[k*12 +: 12]),
                .tile_credit_valid (tile_credit_valid[k]),
                .free_valid        (free_valid[k*2 +: 2]),
                .free_slot         (free_slot[k*12 +: 12]),
                .credit_valid      (credit_valid[k]),
                .tile_wake_valid   (tile_wake_valid[k]),
                .tile_wake_tag     (tile_wake_tag[k*8 +: 8]),
                .wake_valid        (wake_valid[k]),
                .wake_tag          (wake_tag[k*8 +: 8])
            );

            assign release_valid[k] = free_valid[k*2 + 1];
            assign release_slot[k*6 +: 6] = free_slot[k*12 + 6 +: 6];
        end
    endgenerate

    // Wakeup broadcast: every tile hears the other seven, and its own lane is held at zero
    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_wake
            for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane
                if (lane == k) begin : gen_own
                    assign wake_in_valid[k*8 + lane] = 1'b0;
                    assign wake_in_tag[k*64 + lane*8 +: 8] = 8'd0;
                    assign wake_in_mask[k*32 + lane*4 +: 4] = 4'd0;
                    assign wake_in_own[k*8 + lane] = 1'b0;
                end else begin : gen_other
                    assign wake_in_valid[k*8 + lane] = wake_valid[lane];
                    assign wake_in_tag[k*64 + lane*8 +: 8] = wake_tag[lane*8 +: 8];
                    assign wake_in_mask[k*32 + lane*4 +: 4] = tile_wake_mask[lane*4 +: 4];
                    assign wake_in_own[k*8 + lane] = tile_wake_own[lane];
                end
            end
        end
    endgenerate

    // Clear, miss and fill broadcast
    iq_broadcast u_broadcast (
        .clk            (spine_clock),
        .reset          (spine_reset),
        .clear_valid    (clear_valid),
        .clear_tag      (clear_tag),
        .miss_valid     (miss_valid),
        .miss_tag       (miss_tag),
        .miss_bin       (miss_bin),
        .fill_valid     (fill_valid),
        .fill_tag       (fill_tag),
        .clr_valid      (clr_valid),
        .clr_tag        (clr_tag),
        .tile_miss_valid(tile_miss_valid),
        .tile_miss_tag  (tile_miss_tag),
        .tile_miss_bin  (tile_miss_bin),
        .tile_fill_valid(tile_fill_valid),
        .tile_fill_tag  (tile_fill_tag)
    );

    // East issue, release and load pipe registers
    iq_issue_east u_issue_east (
        .clk            (spine_clock),
        .reset          (spine_reset),
        .issue_valid    (issue_valid),
        .issue_replay   (issue_replay),
        .issue_spec     (issue_spec),
        .issue_load     (issue_load),
        .load_bin       ({issue_bin[15:14], issue_bin[7:6]}),
        .issue_src_valid(issue_src_valid),
        .issue_src_tag  (issue_src_tag),
        .issue_dst_valid(issue_dst_valid),
        .issue_dst_tag  (issue_dst_tag),
        .issue_slot     (issue_slot),
        .ram_read_data  (ram_read_data),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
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
        .miss_valid     (miss_valid),
        .miss_tag       (miss_tag),
        .miss_bin       (miss_bin),
        .fill_valid     (fill_valid),
        .fill_tag       (fill_tag)
    );

    // Issue tiles, north row 0 to 3 and south row 4 to 7
    iq_tile u_tile0 (
        .clk           (pair_clock[0]),
        .rst           (tile_reset[0]),
        .load_pipe     (1'b0),
        .scan_en       (scan_en),
        .scan_in       (scan_in[0 +: TILE_CHAINS]),
        .scan_out      (scan_out[0 +: TILE_CHAINS]),
        .in_valid      (in_valid[0]),
        .in_src_valid  (in_src_valid[0 +: 3]),
        .in_src_tag    (in_src_tag[0 +: 24]),
        .in_dst_valid  (in_dst_valid[0]),
        .in_dst_tag    (in_dst_tag[0 +: 8]),
        .in_load       (in_load[0]),
        .in_slot       (in_slot[0 +: 6]),
        .clr_valid     (clr_valid),
        .clr_tag       (clr_tag),
        .wake_in_valid (wake_in_valid[0 +: 8]),
        .wake_in_tag   (wake_in_tag[0 +: 64]),
        .wake_in_mask  (wake_in_mask[0 +: 32]),
        .wake_in_own   (wake_in_own[0 +: 8]),
        .miss_valid    (tile_miss_valid),
        .miss_tag      (tile_miss_tag),
        .miss_bin      (tile_miss_bin),
        .fill_valid    (tile_fill_valid),
        .fill_tag      (tile_fill_tag),
        .iss_valid     (tile_iss_valid[0]),
        .iss_replay    (tile_iss_replay[0]),
        .iss_spec      (tile_iss_spec[0]),
        .iss_load      (tile_iss_load[0]),
        .iss_bin       (tile_iss_bin[0 +: 2]),
        .iss_src_valid (tile_iss_src_valid[0 +: 3]),
        .iss_src_tag   (tile_iss_src_tag[0 +: 24]),
        .iss_dst_valid (tile_iss_dst_valid[0]),
        .iss_dst_tag   (tile_iss_dst_tag[0 +: 8]),
        .iss_slot      (tile_iss_slot[0 +: 6]),
        .wake_out_valid(tile_wake_valid[0]),
        .wake_out_tag  (tile_wake_tag[0 +: 8]),
        .wake_out_mask (tile_wake_mask[0 +: 4]),
        .wake_out_own  (tile_wake_own[0]),
        .free_valid    (tile_free_valid[0 +: 2]),
        .free_slot     (tile_free_slot[0 +: 12]),
        .credit_valid  (tile_credit_valid[0]),
        .idle          (tile_idle[0])
    );

    iq_tile u_tile1 (
        .clk           (pair_clock[1]),
        .rst           (tile_reset[1]),
        .load_pipe     (1'b0),
        .scan_en       (scan_en),
        .scan_in       (scan_in[TILE_CHAINS +: TILE_CHAINS]),
        .scan_out      (scan_out[TILE_CHAINS +: TILE_CHAINS]),
        .in_valid      (in_valid[1]),
        .in_src_valid  (in_src_valid[3 +: 3]),
        .in_src_tag    (in_src_tag[24 +: 24]),
        .in_dst_valid  (in_dst_valid[1]),
        .in_dst_tag    (in_dst_tag[8 +: 8]),
        .in_load       (in_load[1]),
        .in_slot       (in_slot[6 +: 6]),
        .clr_valid     (clr_valid),
        .clr_tag       (clr_tag),
        .wake_in_valid (wake_in_valid[8 +: 8]),
        .wake_in_tag   (wake_in_tag[64 +: 64]),
        .wake_in_mask  (wake_in_mask[32 +: 32]),
        .wake_in_own   (wake_in_own[8 +: 8]),
        .miss_valid    (tile_miss_valid),
        .miss_tag      (tile_miss_tag),
        .miss_bin      (tile_miss_bin),
        .fill_valid    (tile_fill_valid),
        .fill_tag      (tile_fill_tag),
        .iss_valid     (tile_iss_valid[1]),
        .iss_replay    (tile_iss_replay[1]),
        .iss_spec      (tile_iss_spec[1]),
        .iss_load      (tile_iss_load[1]),
        .iss_bin       (tile_iss_bin[2 +: 2]),
        .iss_src_valid (tile_iss_src_valid[3 +: 3]),
        .iss_src_tag   (tile_iss_src_tag[24 +: 24]),
        .iss_dst_valid (tile_iss_dst_valid[1]),
        .iss_dst_tag   (tile_iss_dst_tag[8 +: 8]),
        .iss_slot      (tile_iss_slot[6 +: 6]),
        .wake_out_valid(tile_wake_valid[1]),
        .wake_out_tag  (tile_wake_tag[8 +: 8]),
        .wake_out_mask (tile_wake_mask[4 +: 4]),
        .wake_out_own  (tile_wake_own[1]),
        .free_valid    (tile_free_valid[2 +: 2]),
        .free_slot     (tile_free_slot[12 +: 12]),
        .credit_valid  (tile_credit_valid[1]),
        .idle          (tile_idle[1])
    );

    iq_tile u_tile2 (
        .clk           (pair_clock[2]),
        .rst           (tile_reset[2]),
        .load_pipe     (1'b0),
        .scan_en       (scan_en),
        .scan_in       (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
        .scan_out      (scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
        .in_valid      (in_valid[2]),
        .in_src_valid  (in_src_valid[6 +: 3]),
        .in_src_tag    (in_src_tag[48 +: 24]),
        .in_dst_valid  (in_dst_valid[2]),
        .in_dst_tag    (in_dst_tag[16 +: 8]),
        .in_load       (in_load[2]),
        .in_slot       (in_slot[12 +: 6]),
        .clr_valid     (clr_valid),
        .clr_tag       (clr_tag),
        .wake_in_valid (wake_in_valid[16 +: 8]),
        .wake_in_tag   (wake_in_tag[128 +: 64]),
        .wake_in_mask  (wake_in_mask[64 +: 32]),
        .wake_in_own   (wake_in_own[16 +: 8]),
        .miss_valid    (tile_miss_valid),
        .miss_tag      (tile_miss_tag),
        .miss_bin      (tile_miss_bin),
        .fill_valid    (tile_fill_valid),
        .fill_tag      (tile_fill_tag),
        .iss_valid     (tile_iss_valid[2]),
        .iss_replay    (tile_iss_replay[2]),
        .iss_spec      (tile_iss_spec[2]),
        .iss_load      (tile_iss_load[2]),
        .iss_bin       (tile_iss_bin[4 +: 2]),
        .iss_src_valid (tile_iss_src_valid[6 +: 3]),
        .iss_src_tag   (tile_iss_src_tag[48 +: 24]),
        .iss_dst_valid (tile_iss_dst_valid[2]),
        .iss_dst_tag   (tile_iss_dst_tag[16 +: 8]),
        .iss_slot      (tile_iss_slot[12 +: 6]),
        .wake_out_valid(tile_wake_valid[2]),
        .wake_out_tag  (tile_wake_tag[16 +: 8]),
        .wake_out_mask (tile_wake_mask[8 +: 4]),
        .wake_out_own  (tile_wake_own[2]),
        .free_valid    (tile_free_valid[4 +: 2]),
        .free_slot     (tile_free_slot[24 +: 12]),
        .credit_valid  (tile_credit_valid[2]),
        .idle          (tile_idle[2])
    );

    iq_tile u_tile3 (
        .clk           (pair_clock[3]),
        .rst           (tile_reset[3]),
        .load_pipe     (1'b0),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
        .scan_out      (scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
        .in_valid      (in_valid[3]),
        .in_src_valid  (in_src_valid[9 +: 3]),
        .in_src_tag    (in_src_tag[72 +: 24]),
        .in_dst_valid  (in_dst_valid[3]),
        .in_dst_tag    (in_dst_tag[24 +: 8]),
        .in_load       (in_load[3]),
        .in_slot       (in_slot[18 +: 6]),
        .clr_valid     (clr_valid),
        .clr_tag       (clr_tag),
        .wake_in_valid (wake_in_valid[24 +: 8]),
        .wake_in_tag   (wake_in_tag[192 +: 64]),
        .wake_in_mask  (wake_in_mask[96 +: 32]),
        .wake_in_own   (wake_in_own[24 +: 8]),
        .miss_valid    (tile_miss_valid),
        .miss_tag      (tile_miss_tag),
        .miss_bin      (tile_miss_bin),
        .fill_valid    (tile_fill_valid),
        .fill_tag      (tile_fill_tag),
        .iss_valid     (tile_iss_valid[3]),
        .iss_replay    (tile_iss_replay[3]),
        .iss_spec      (tile_iss_spec[3]),
        .iss_load      (tile_iss_load[3]),
        .iss_bin       (tile_iss_bin[6 +: 2]),
        .iss_src_valid (tile_iss_src_valid[9 +: 3]),
        .iss_src_tag   (tile_iss_src_tag[72 +: 24]),
        .iss_dst_valid (tile_iss_dst_valid[3]),
        .iss_dst_tag   (tile_iss_dst_tag[24 +: 8]),
        .iss_slot      (tile_iss_slot[18 +: 6]),
        .wake_out_valid(tile_wake_valid[3]),
        .wake_out_tag  (tile_wake_tag[24 +: 8]),
        .wake_out_mask (tile_wake_mask[12 +: 4]),
        .wake_out_own  (tile_wake_own[3]),
        .free_valid    (tile_free_valid[6 +: 2]),
        .free_slot     (tile_free_slot[36 +: 12]),
        .credit_valid  (tile_credit_valid[3]),
        .idle          (tile_idle[3])
    );

    iq_tile u_tile4 (
        .clk           (pair_clock[0]),
        .rst           (tile_reset[4]),
        .load_pipe     (1'b0),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
        .scan_out      (scan_out[4*TILE_CHAINS +: TILE_CHAINS]),
        .in_valid      (in_valid[4]),
        .in_src_valid  (in_src_valid[12 +: 3]),
        .in_src_tag    (in_src_tag[96 +: 24]),
        .in_dst_valid  (in_dst_valid[4]),
        .in_dst_tag    (in_dst_tag[32 +: 8]),
        .in_load       (in_load[4]),
        .in_slot       (in_slot[24 +: 6]),
        .clr_valid     (clr_valid),
        .clr_tag       (clr_tag),
        .wake_in_valid (wake_in_valid[32 +: 8]),
        .wake_in_tag   (wake_in_tag[256 +: 64]),
        .wake_in_mask  (wake_in_mask[128 +: 32]),
        .wake_in_own   (wake_in_own[32 +: 8]),
        .miss_valid    (tile_miss_valid),
        .miss_tag      (tile_miss_tag),
        .miss_bin      (tile_miss_bin),
        .fill_valid    (tile_fill_valid),
        .fill_tag      (tile_fill_tag),
        .iss_valid     (tile_iss_valid[4]),
        .iss_replay    (tile_iss_replay[4]),
        .iss_spec      (tile_iss_spec[4]),
        .iss_load      (tile_iss_load[4]),
        .iss_bin       (tile_iss_bin[8 +: 2]),
        .iss_src_valid (tile_iss_src_valid[12 +: 3]),
        .iss_src_tag   (tile_iss_src_tag[96 +: 24]),
        .iss_dst_valid (tile_iss_dst_valid[4]),
        .iss_dst_tag   (tile_iss_dst_tag[32 +: 8]),
        .iss_slot      (tile_iss_slot[24 +: 6]),
        .wake_out_valid(tile_wake_valid[4]),
        .wake_out_tag  (tile_wake_tag[32 +: 8]),
        .wake_out_mask (tile_wake_mask[16 +: 4]),
        .wake_out_own  (tile_wake_own[4]),
        .free_valid    (tile_free_valid[8 +: 2]),
        .free_slot     (tile_free_slot[48 +: 12]),
        .credit_valid  (tile_credit_valid[4]),
        .idle          (tile_idle[4])
    );

    iq_tile u_tile5 (
        .clk           (pair_clock[1]),
        .rst           (tile_reset[5]),
        .load_pipe     (1'b0),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
        .scan_out      (scan_out[5*TILE_CHAINS +: TILE_CHAINS]),
        .in_valid      (in_valid[5]),
        .in_src_valid  (in_src_valid[15 +: 3]),
        .in_src_tag    (in_src_tag[120 +: 24]),
        .in_dst_valid  (in_dst_valid[5]),
        .in_dst_tag    (in_dst_tag[40 +: 8]),
        .in_load       (in_load[5]),
        .in_slot       (in_slot[30 +: 6]),
        .clr_valid     (clr_valid),
        .clr_tag       (clr_tag),
        .wake_in_valid (wake_in_valid[40 +: 8]),
        .wake_in_tag   (wake_in_tag[320 +: 64]),
        .wake_in_mask  (wake_in_mask[160 +: 32]),
        .wake_in_own   (wake_in_own[40 +: 8]),
        .miss_valid    (tile_miss_valid),
        .miss_tag      (tile_miss_tag),
        .miss_bin      (tile_miss_bin),
        .fill_valid    (tile_fill_valid),
        .fill_tag      (tile_fill_tag),
        .iss_valid     (tile_iss_valid[5]),
        .iss_replay    (tile_iss_replay[5]),
        .iss_spec      (tile_iss_spec[5]),
        .iss_load      (tile_iss_load[5]),
        .iss_bin       (tile_iss_bin[10 +: 2]),
        .iss_src_valid (tile_iss_src_valid[15 +: 3]),
        .iss_src_tag   (tile_iss_src_tag[120 +: 24]),
        .iss_dst_valid (tile_iss_dst_valid[5]),
        .iss_dst_tag   (tile_iss_dst_tag[40 +: 8]),
        .iss_slot      (tile_iss_slot[30 +: 6]),
        .wake_out_valid(tile_wake_valid[5]),
        .wake_out_tag  (tile_wake_tag[40 +: 8]),
        .wake_out_mask (tile_wake_mask[20 +: 4]),
        .wake_out_own  (tile_wake_own[5]),
        .free_valid    (tile_free_valid[10 +: 2]),
        .free_slot     (tile_free_slot[60 +: 12]),
        .credit_valid  (tile_credit_valid[5]),
        .idle          (tile_idle[5])
    );

    iq_tile u_tile6 (
        .clk           (pair_clock[2]),
        .rst           (tile_reset[6]),
        .load_pipe     (1'b0),
        .scan_en       (scan_en),
        .scan_in       (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
        .scan_out      (scan_out[6*TILE_CHAINS +: TILE_CHAINS]),
        .in_valid      (in_valid[6]),
        .in_src_valid  (in_src_valid[18 +: 3]),
        .in_src_tag    (in_src_tag[144 +: 24]),
        .in_dst_valid  (in_dst_valid[6]),
        .in_dst_tag    (in_dst_tag[48 +: 8]),
        .in_load       (in_load[6]),
        .in_slot       (in_slot[36 +: 6]),
        .clr_valid     (clr_valid),
        .clr_tag       (clr_tag),
        .wake_in_valid (wake_in_valid[48 +: 8]),
        .wake_in_tag   (wake_in_tag[384 +: 64]),
        .wake_in_mask  (wake_in_mask[192 +: 32]),
        .wake_in_own   (wake_in_own[48 +: 8]),
        .miss_valid    (tile_miss_valid),
        .miss_tag      (tile_miss_tag),
        .miss_bin      (tile_miss_bin),
        .fill_valid    (tile_fill_valid),
        .fill_tag      (tile_fill_tag),
        .iss_valid     (tile_iss_valid[6]),
        .iss_replay    (tile_iss_replay[6]),
        .iss_spec      (tile_iss_spec[6]),
        .iss_load      (tile_iss_load[6]),
        .iss_bin       (tile_iss_bin[12 +: 2]),
        .iss_src_valid (tile_iss_src_valid[18 +: 3]),
        .iss_src_tag   (tile_iss_src_tag[144 +: 24]),
        .iss_dst_valid (tile_iss_dst_valid[6]),
        .iss_dst_tag   (tile_iss_dst_tag[48 +: 8]),
        .iss_slot      (tile_iss_slot[36 +: 6]),
        .wake_out_valid(tile_wake_valid[6]),
        .wake_out_tag  (tile_wake_tag[48 +: 8]),
        .wake_out_mask (tile_wake_mask[24 +: 4]),
        .wake_out_own  (tile_wake_own[6]),
        .free_valid    (tile_free_valid[12 +: 2]),
        .free_slot     (tile_free_slot[72 +: 12]),
        .credit_valid  (tile_credit_valid[6]),
        .idle          (tile_idle[6])
    );

    iq_tile u_tile7 (
        .clk           (pair_clock[3]),
        .rst           (tile_reset[7]),
        .load_pipe     (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
        .scan_out      (scan_out[7*TILE_CHAINS +: TILE_CHAINS]),
        .in_valid      (in_valid[7]),
        .in_src_valid  (in_src_valid[21 +: 3]),
        .in_src_tag    (in_src_tag[168 +: 24]),
        .in_dst_valid  (in_dst_valid[7]),
        .in_dst_tag    (in_dst_tag[56 +: 8]),
        .in_load       (in_load[7]),
        .in_slot       (in_slot[42 +: 6]),
        .clr_valid     (clr_valid),
        .clr_tag       (clr_tag),
        .wake_in_valid (wake_in_valid[56 +: 8]),
        .wake_in_tag   (wake_in_tag[448 +: 64]),
        .wake_in_mask  (wake_in_mask[224 +: 32]),
        .wake_in_own   (wake_in_own[56 +: 8]),
        .miss_valid    (tile_miss_valid),
        .miss_tag      (tile_miss_tag),
        .miss_bin      (tile_miss_bin),
        .fill_valid    (tile_fill_valid),
        .fill_tag      (tile_fill_tag),
        .iss_valid     (tile_iss_valid[7]),
        .iss_replay    (tile_iss_replay[7]),
        .iss_spec      (tile_iss_spec[7]),
        .iss_load      (tile_iss_load[7]),
        .iss_bin       (tile_iss_bin[14 +: 2]),
        .iss_src_valid (tile_iss_src_valid[21 +: 3]),
        .iss_src_tag   (tile_iss_src_tag[168 +: 24]),
        .iss_dst_valid (tile_iss_dst_valid[7]),
        .iss_dst_tag   (tile_iss_dst_tag[56 +: 8]),
        .iss_slot      (tile_iss_slot[42 +: 6]),
        .wake_out_valid(tile_wake_valid[7]),
        .wake_out_tag  (tile_wake_tag[56 +: 8]),
        .wake_out_mask (tile_wake_mask[28 +: 4]),
        .wake_out_own  (tile_wake_own[7]),
        .free_valid    (tile_free_valid[14 +: 2]),
        .free_slot     (tile_free_slot[84 +: 12]),
        .credit_valid  (tile_credit_valid[7]),
        .idle          (tile_idle[7])
    );

    // Payload memories
    iq_payload_ram u_ram0 (
        .clk              (spine_clock),
        .write_enable     (crossbar_valid[0]),
        .write_address    (crossbar_slot[0 +: 6]),
        .write_data       (crossbar_payload[0 +: 64]),
        .read_enable      (tile_iss_valid[0]),
        .read_address     (tile_iss_slot[0 +: 6]),
        .read_data        (ram_read_data[0 +: 64]),
        .bist_mode        (bist_mode),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data)
    );

    iq_payload_ram u_ram1 (
        .clk              (spine_clock),
        .write_enable     (crossbar_valid[1]),
        .write_address    (crossbar_slot[6 +: 6]),
        .write_data       (crossbar_payload[64 +: 64]),
        .read_enable      (tile_iss_valid[1]),
        .read_address     (tile_iss_slot[6 +: 6]),
        .read_data        (ram_read_data[64 +: 64]),
        .bist_mode        (bist_mode),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data)
    );

    iq_payload_ram u_ram2 (
        .clk              (spine_clock),
        .write_enable     (crossbar_valid[2]),
        .write_address    (crossbar_slot[12 +: 6]),
        .write_data       (crossbar_payload[128 +: 64]),
        .read_enable      (tile_iss_valid[2]),
        .read_address     (tile_iss_slot[12 +: 6]),
        .read_data        (ram_read_data[128 +: 64]),
        .bist_mode        (bist_mode),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data)
    );

    iq_payload_ram u_ram3 (
        .clk              (spine_clock),
        .write_enable     (crossbar_valid[3]),
        .write_address    (crossbar_slot[18 +: 6]),
        .write_data       (crossbar_payload[192 +: 64]),
        .read_enable      (tile_iss_valid[3]),
        .read_address     (tile_iss_slot[18 +: 6]),
        .read_data        (ram_read_data[192 +: 64]),
        .bist_mode        (bist_mode),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data)
    );

    iq_payload_ram u_ram4 (
        .clk              (spine_clock),
        .write_enable     (crossbar_valid[4]),
        .write_address    (crossbar_slot[24 +: 6]),
        .write_data       (crossbar_payload[256 +: 64]),
        .read_enable      (tile_iss_valid[4]),
        .read_address     (tile_iss_slot[24 +: 6]),
        .read_data        (ram_read_data[256 +: 64]),
        .bist_mode        (bist_mode),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data)
    );

    iq_payload_ram u_ram5 (
        .clk              (spine_clock),
        .write_enable     (crossbar_valid[5]),
        .write_address    (crossbar_slot[30 +: 6]),
        .write_data       (crossbar_payload[320 +: 64]),
        .read_enable      (tile_iss_valid[5]),
        .read_address     (tile_iss_slot[30 +: 6]),
        .read_data        (ram_read_data[320 +: 64]),
        .bist_mode        (bist_mode),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data)
    );

    iq_payload_ram u_ram6 (
        .clk              (spine_clock),
        .write_enable     (crossbar_valid[6]),
        .write_address    (crossbar_slot[36 +: 6]),
        .write_data       (crossbar_payload[384 +: 64]),
        .read_enable      (tile_iss_valid[6]),
        .read_address     (tile_iss_slot[36 +: 6]),
        .read_data        (ram_read_data[384 +: 64]),
        .bist_mode        (bist_mode),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data)
    );

    iq_payload_ram u_ram7 (
        .clk              (spine_clock),
        .write_enable     (crossbar_valid[7]),
        .write_address    (crossbar_slot[42 +: 6]),
        .write_data       (crossbar_payload[448 +: 64]),
        .read_enable      (tile_iss_valid[7]),
        .read_address     (tile_iss_slot[42 +: 6]),
        .read_data        (ram_read_data[448 +: 64]),
        .bist_mode        (bist_mode),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data)
    );

    // Memory test
    iq_drain_monitor u_drain_monitor (
        .clk              (spine_clock),
        .reset            (spine_reset),
        .disp_ready       (disp_ready),
        .gap_running      (gap_running),
        .group_empty      (group_empty),
        .tile_idle        (tile_idle),
        .tile_iss_valid   (tile_iss_valid),
        .tile_free_valid  (tile_free_valid),
        .tile_credit_valid(tile_credit_valid),
        .crossbar_valid   (crossbar_valid),
        .in_valid         (in_valid),
        .issue_valid      (issue_valid),
        .free_valid       (free_valid),
        .credit_valid     (credit_valid),
        .iss_valid        (iss_valid),
        .rel_valid        (rel_valid),
        .drained          (drained)
    );

    iq_mbist u_mbist (
        .clk              (spine_clock),
        .reset            (spine_reset),
        .start            (mbist_start),
        .drained          (drained),
        .busy             (mbist_busy),
        .done             (mbist_done),
        .fail             (mbist_fail),
        .result           (mbist_result),
        .draining         (mbist_draining),
        .bist_mode        (bist_mode),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data),
        .bist_read_data   (ram_read_data)
    );

    // APB registers
    iq_apb_regs u_apb_regs (
        .pclk           (apb_clock),
        .apb_reset      (apb_reset),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_pprot      (apb_pprot),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (spine_clock),
        .core_reset     (spine_reset),
        .mbist_start    (mbist_start),
        .mbist_busy     (mbist_busy),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail),
        .mbist_result   (mbist_result),
        .mbist_draining (mbist_draining),
        .load_error     (load_error),
        .load_error_tile(load_error_tile),
        .load_error_lane(load_error_lane),
        .dispatch_gap   (dispatch_gap)
    );

    // Spine chains are stitched after placement
    assign scan_out[SCAN_CHAINS-1:8*TILE_CHAINS] = {(SCAN_CHAINS-8*TILE_CHAINS){1'b0}};

endmodule
