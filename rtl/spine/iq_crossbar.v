// Dispatch crossbar

module iq_crossbar (
    input               clk,
    input               reset,
    input      [31:0]   group_pending,
    input      [15:0]   group_older,
    input      [255:0]  group_tile,
    input      [95:0]   group_src_valid,
    input      [767:0]  group_src_tag,
    input      [31:0]   group_dst_valid,
    input      [255:0]  group_dst_tag,
    input      [31:0]   group_load,
    input      [2047:0] group_payload,
    input      [7:0]    tile_open,
    input      [47:0]   tile_slot,
    output reg [31:0]   picked,
    output reg [7:0]    crossbar_valid,
    output reg [47:0]   crossbar_slot,
    output reg [23:0]   crossbar_src_valid,
    output reg [191:0]  crossbar_src_tag,
    output reg [7:0]    crossbar_dst_valid,
    output reg [63:0]   crossbar_dst_tag,
    output reg [7:0]    crossbar_load,
    output reg [511:0]  crossbar_payload
);

    reg [31:0]  request [0:7];
    reg [3:0]   group_request [0:7];
    reg [31:0]  chosen [0:7];
    reg [31:0]  candidate;
    reg [7:0]   grant;
    reg [7:0]   lower_lanes;
    reg [3:0]   older_groups;
    reg [3:0]   older_candidates;
    reg [31:0]  lane_select_next;
    reg [63:0]  tile_select_next;
    reg [31:0]  lane_select_q;
    reg [63:0]  tile_select_q;
    reg [23:0]  lane_src_valid;
    reg [191:0] lane_src_tag;
    reg [7:0]   lane_dst_valid;
    reg [63:0]  lane_dst_tag;
    reg [7:0]   lane_load;
    reg [511:0] lane_payload;
    integer     tile;
    integer     entry;
    integer     other;
    integer     lane;
    integer     op;

    // Find the oldest pending op of each tile
    always @* begin
        for (tile = 0; tile < 8; tile = tile + 1) begin
            for (op = 0; op < 32; op = op + 1) begin
                request[tile][op] = group_pending[op] & group_tile[op*8 + tile];
            end
            for (entry = 0; entry < 4; entry = entry + 1) begin
                group_request[tile][entry] = |request[tile][entry*8 +: 8];
            end
            for (entry = 0; entry < 4; entry = entry + 1) begin
                older_groups = group_request[tile] & group_older[entry*4 +: 4];
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    lower_lanes = request[tile][entry*8 +: 8] & ((8'd1 << lane) - 8'd1);
                    chosen[tile][entry*8 + lane] = request[tile][entry*8 + lane] & ~(|lower_lanes) & ~(|older_groups);
                end
            end
        end
    end

    // Keep the ops whose tile has a window credit and a free slot
    always @* begin
        candidate = 32'd0;
        for (tile = 0; tile < 8; tile = tile + 1) begin
            candidate = candidate | (chosen[tile] & {32{tile_open[tile]}});
        end
    end

    // Give each lane of the crossbar to its oldest candidate.
    // A younger candidate on the same lane waits one cycle and stays the oldest op of its tile.
    always @* begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                for (other = 0; other < 4; other = other + 1) begin
                    older_candidates[other] = group_older[entry*4 + other] & candidate[other*8 + lane];
                end
                picked[entry*8 + lane] = candidate[entry*8 + lane] & ~(|older_candidates);
                lane_select_next[lane*4 + entry] = picked[entry*8 + lane];
            end
        end
        for (tile = 0; tile < 8; tile = tile + 1) begin
            grant[tile] = |(chosen[tile] & picked);
            for (lane = 0; lane < 8; lane = lane + 1) begin
                tile_select_next[tile*8 + lane] = 1'b0;
                for (entry = 0; entry < 4; entry = entry + 1) begin
                    tile_select_next[tile*8 + lane] = tile_select_next[tile*8 + lane] | (chosen[tile][entry*8 + lane] & picked[entry*8 + lane]);
                end
            end
        end
    end

    // Register the selection only. The op is read from the group buffer in the next cycle,
    // which is safe because an entry is rewritten no earlier than the cycle after its last pick.
    always @(posedge clk) begin
        if (reset) begin
            crossbar_valid <= 8'd0;
            lane_select_q <= 32'd0;
            tile_select_q <= 64'd0;
        end else begin
            crossbar_valid <= grant;
            lane_select_q <= lane_select_next;
            tile_select_q <= tile_select_next;
        end
        crossbar_slot <= tile_slot;
    end

    // Read each lane from its group
    always @* begin
        lane_src_valid = 24'd0;
        lane_src_tag = 192'd0;
        lane_dst_valid = 8'd0;
        lane_dst_tag = 64'd0;
        lane_load = 8'd0;
        lane_payload = 512'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                op = entry*8 + lane;
                if (lane_select_q[lane*4 + entry]) begin
                    lane_src_valid[lane*3 +: 3] = lane_src_valid[lane*3 +: 3] | group_src_valid[op*3 +: 3];
                    lane_src_tag[lane*24 +: 24] = lane_src_tag[lane*24 +: 24] | group_src_tag[op*24 +: 24];
                    lane_dst_valid[lane] = lane_dst_valid[lane] | group_dst_valid[op];
                    lane_dst_tag[lane*8 +: 8] = lane_dst_tag[lane*8 +: 8] | group_dst_tag[op*8 +: 8];
                    lane_load[lane] = lane_load[lane] | group_load[op];
                    lane_payload[lane*64 +: 64] = lane_payload[lane*64 +: 64] | group_payload[op*64 +: 64];
                end
            end
        end
    end

    // Steer each lane to its tile
    always @* begin
        crossbar_src_valid = 24'd0;
        crossbar_src_tag = 192'd0;
        crossbar_dst_valid = 8'd0;
        crossbar_dst_tag = 64'd0;
        crossbar_load = 8'd0;
        crossbar_payload = 512'd0;
        for (tile = 0; tile < 8; tile = tile + 1) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (tile_select_q[tile*8 + lane]) begin
                    crossbar_src_valid[tile*3 +: 3] = crossbar_src_valid[tile*3 +: 3] | lane_src_valid[lane*3 +: 3];
                    crossbar_src_tag[tile*24 +: 24] = crossbar_src_tag[tile*24 +: 24] | lane_src_tag[lane*24 +: 24];
                    crossbar_dst_valid[tile] = crossbar_dst_valid[tile] | lane_dst_valid[lane];
                    crossbar_dst_tag[tile*8 +: 8] = crossbar_dst_tag[tile*8 +: 8] | lane_dst_tag[lane*8 +: 8];
                    crossbar_load[tile] = crossbar_load[tile] | lane_load[lane];
                    crossbar_payload[tile*64 +: 64] = crossbar_payload[tile*64 +: 64] | lane_payload[lane*64 +: 64];
                end
            end
        end
    end

endmodule
