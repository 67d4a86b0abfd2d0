// Dispatch input register and group buffer

module iq_dispatch (
    input               clk,
    input               reset,
    input               test_enable,
    input               hold,
    input      [3:0]    gap,
    output              gap_running,
    input      [7:0]    disp_valid,
    output reg          disp_ready,
    input      [23:0]   disp_tile,
    input      [23:0]   disp_src_valid,
    input      [191:0]  disp_src_tag,
    input      [7:0]    disp_dst_valid,
    input      [63:0]   disp_dst_tag,
    input      [7:0]    disp_load,
    input      [511:0]  disp_payload,
    input      [31:0]   picked,
    output     [31:0]   group_pending,
    output     [15:0]   group_older,
    output     [255:0]  group_tile,
    output     [95:0]   group_src_valid,
    output     [767:0]  group_src_tag,
    output     [31:0]   group_dst_valid,
    output     [255:0]  group_dst_tag,
    output     [31:0]   group_load,
    output     [2047:0] group_payload,
    output              group_empty,
    output reg [7:0]    clear_valid,
    output reg [63:0]   clear_tag,
    output reg          load_error,
    output reg [2:0]    load_error_tile,
    output reg [2:0]    load_error_lane
);

    reg  [31:0] pending_q;
    reg  [15:0] older_q;
    wire [3:0]  occupied;
    reg  [3:0]  first_free;
    reg  [3:0]  write_entry;
    wire        accept;
    reg  [63:0] tile_select;
    reg  [7:0]  load_legal;
    reg  [7:0]  load_illegal;
    reg  [2:0]  first_lane;
    reg  [2:0]  first_tile;
    reg  [2:0]  occupied_count;
    reg  [3:0]  gap_count_q;
    wire        throttle;
    integer     lane;
    integer     entry;
    integer     other;

    // Occupancy and acceptance
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_occupied
            assign occupied[g] = |pending_q[g*8 +: 8];
        end
    endgenerate

    assign accept = disp_ready & (|disp_valid);
    assign group_pending = pending_q;
    assign group_older = older_q;
    assign group_empty = ~(|occupied);

    // Pick the lowest free entry for a new group. Only an entry that was empty at the start of
    // the cycle is written, because the crossbar reads the ops last picked from an entry one cycle later.
    always @* begin
        first_free[0] = !occupied[0];
        first_free[1] = !occupied[1] && occupied[0];
        first_free[2] = !occupied[2] && (&occupied[1:0]);
        first_free[3] = !occupied[3] && (&occupied[2:0]);
        write_entry = first_free & {4{accept}};
    end

    // Decode the target tile and check load lanes against the two load tiles
    always @* begin
        first_lane = 3'd0;
        first_tile = 3'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            tile_select[lane*8 +: 8] = 8'd1 << disp_tile[lane*3 +: 3];
            load_legal[lane] = disp_tile[lane*3 +: 2] == 2'b11;
            load_illegal[lane] = disp_valid[lane] & disp_load[lane] & ~load_legal[lane];
        end
        for (lane = 7; lane >= 0; lane = lane - 1) begin
            if (load_illegal[lane]) begin
                first_lane = lane[2:0];
                first_tile = disp_tile[lane*3 +: 3];
            end
        end
    end

    // Dispatch input register: clears and protocol error
    always @(posedge clk) begin
        if (reset) begin
            clear_valid <= 8'd0;
            load_error <= 1'b0;
        end else begin
            clear_valid <= accept ? (disp_valid & disp_dst_valid) : 8'd0;
            load_error <= accept & (|load_illegal);
        end
        clear_tag <= disp_dst_tag;
        load_error_tile <= first_tile;
        load_error_lane <= first_lane;
    end

    // Group entries, each on its own gated clock
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_group
            wire        group_clock;
            reg  [63:0] tile_q;
            reg  [23:0] src_valid_q;
            reg  [191:0] src_tag_q;
            reg  [7:0]  dst_valid_q;
            reg  [63:0] dst_tag_q;
            reg  [7:0]  load_q;
            reg  [511:0] payload_q;

            iq_clock_gate u_clock_gate (
                .clk        (clk),
                .enable     (write_entry[g]),
                .test_enable(test_enable),
                .gated_clk  (group_clock)
            );

            // Clear the load flag of an illegal load lane so that it issues as an ordinary op
            always @(posedge group_clock) begin
                tile_q <= tile_select;
                src_valid_q <= disp_src_valid;
                src_tag_q <= disp_src_tag;
                dst_valid_q <= disp_dst_valid;
                dst_tag_q <= disp_dst_tag;
                load_q <= disp_load & load_legal;
                payload_q <= disp_payload;
            end

            assign group_tile[g*64 +: 64] = tile_q;
            assign group_src_valid[g*24 +: 24] = src_valid_q;
            assign group_src_tag[g*192 +: 192] = src_tag_q;
            assign group_dst_valid[g*8 +: 8] = dst_valid_q;
            assign group_dst_tag[g*64 +: 64] = dst_tag_q;
            assign group_load[g*8 +: 8] = load_q;
            assign group_payload[g*512 +: 512] = payload_q;
        end
    endgenerate

    // Pending lanes
    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (reset) begin
                pending_q[entry*8 +: 8] <= 8'd0;
            end else if (write_entry[entry]) begin
                pending_q[entry*8 +: 8] <= disp_valid;
            end else begin
                pending_q[entry*8 +: 8] <= pending_q[entry*8 +: 8] & ~picked[entry*8 +: 8];
            end
        end
    end

    // Age matrix: older_q[g*4+j] is set when entry j holds an older group than entry g
    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            for (other = 0; other < 4; other = other + 1) begin
                if (reset) begin
                    older_q[entry*4 + other] <= 1'b0;
                end else if (write_entry[entry]) begin
                    older_q[entry*4 + other] <= (other != entry) && occupied[other];
                end else if (write_entry[other]) begin
                    older_q[entry*4 + other] <= 1'b0;
                end
            end
        end
    end

    // Ready when two entries are free, since a group may still arrive while the register updates
    always @* begin
        occupied_count = 3'd0;
        for (entry = 0; entry < 4; entry = entry + 1) begin
            occupied_count = occupied_count + {2'b00, occupied[entry]};
        end
    end

    // Count the throttle gap after each taken group
    // gap_count_q holds the cycles of the gap that remain, this one included.
    always @(posedge clk) begin
        if (reset) begin
            gap_count_q <= 4'd0;
        end else if (accept) begin
            gap_count_q <= gap;
        end else if (gap_count_q != 4'd0) begin
            gap_count_q <= gap_count_q - 4'd1;
        end
    end

    assign throttle = (accept && (gap != 4'd0)) || (gap_count_q > 4'd1);
    assign gap_running = gap_count_q != 4'd0;

    always @(posedge clk) begin
        if (reset) begin
            disp_ready <= 1'b0;
        end else begin
            disp_ready <= !hold && !throttle && (occupied_count <= 3'd2);
        end
    end

endmodule
