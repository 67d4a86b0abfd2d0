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
    reg [7:0]   tile_request;
    reg [7:0]   grant;
    reg [7:0]   lower_lanes;
    reg [3:0]   older_groups;
    reg [255:0] select_next;
    reg [255:0] select_q;
    integer     tile;
    integer     entry;
    integer     lane;
    integer     op;

    // Find the oldest pending op of each tile among all buffered ops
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
            tile_request[tile] = |group_request[tile];
        end
    end

    // Grant every tile that has a window credit and a free slot
    always @* begin
        picked = 32'd0;
        for (tile = 0; tile < 8; tile = tile + 1) begin
            grant[tile] = tile_request[tile] & tile_open[tile];
            picked = picked | (chosen[tile] & {32{tile_open[tile]}});
            select_next[tile*32 +: 32] = chosen[tile];
        end
    end

    // Register the selection only. The op is read from the group buffer in the next cycle,
    // which is safe because an entry is rewritten no earlier than the cycle after its last pick.
    // A tile without a grant loads its selection as well, and crossbar_valid marks it unused.
    always @(posedge clk) begin
        if (reset) begin
            crossbar_valid <= 8'd0;
        end else begin
            crossbar_valid <= grant;
        end
        select_q <= select_next;
        crossbar_slot <= tile_slot;
    end

    // Read each tile's op from its one-hot selection
    always @* begin
        crossbar_src_valid = 24'd0;
        crossbar_src_tag = 192'd0;
        crossbar_dst_valid = 8'd0;
        crossbar_dst_tag = 64'd0;
        crossbar_load = 8'd0;
        crossbar_payload = 512'd0;
        for (tile = 0; tile < 8; tile = tile + 1) begin
            for (op = 0; op < 32; op = op + 1) begin
                crossbar_src_valid[tile*3 +: 3] = crossbar_src_valid[tile*3 +: 3] | ({3{select_q[tile*32 + op]}} & group_src_valid[op*3 +: 3]);
                crossbar_src_tag[tile*24 +: 24] = crossbar_src_tag[tile*24 +: 24] | ({24{select_q[tile*32 + op]}} & group_src_tag[op*24 +: 24]);
                crossbar_dst_valid[tile] = crossbar_dst_valid[tile] | (select_q[tile*32 + op] & group_dst_valid[op]);
                crossbar_dst_tag[tile*8 +: 8] = crossbar_dst_tag[tile*8 +: 8] | ({8{select_q[tile*32 + op]}} & group_dst_tag[op*8 +: 8]);
                crossbar_load[tile] = crossbar_load[tile] | (select_q[tile*32 + op] & group_load[op]);
                crossbar_payload[tile*64 +: 64] = crossbar_payload[tile*64 +: 64] | ({64{select_q[tile*32 + op]}} & group_payload[op*64 +: 64]);
            end
        end
    end

endmodule
