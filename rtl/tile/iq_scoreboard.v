// Tile scoreboard
module iq_scoreboard #(
    parameter integer HEAD_PORTS = 15,
    parameter integer MASK_PORTS = 3
) (
    input  wire                    clk,
    input  wire                    rst,

    input  wire [7:0]              clr_valid,
    input  wire [63:0]             clr_tag,

    input  wire [7:0]              wake_valid,
    input  wire [63:0]             wake_tag,
    input  wire [31:0]             wake_mask,
    input  wire [7:0]              wake_own,

    input  wire [1:0]              miss_valid,
    input  wire [15:0]             miss_tag,
    input  wire [3:0]              miss_bins,
    input  wire [1:0]              fill_valid,
    input  wire [15:0]             fill_tag,
    input  wire [3:0]              dead_bins,

    input  wire                    local_valid,
    input  wire [7:0]              local_tag,
    input  wire                    local_ready,
    input  wire [3:0]              local_mask,
    input  wire                    local_own,

    input  wire [HEAD_PORTS*8-1:0] head_tag,
    output wire [HEAD_PORTS-1:0]   head_ready,
    output wire [HEAD_PORTS-1:0]   head_spec,

    input  wire [MASK_PORTS*8-1:0] mask_tag,
    output wire [MASK_PORTS*4-1:0] mask_value
);

    reg [255:0] ready_q;
    reg [255:0] own_q;
    reg [255:0] bin_q [0:3];

    reg [255:0] clear_hit;
    reg [255:0] miss_hit;
    reg [255:0] fill_hit;
    reg [255:0] wake_hit;
    reg [255:0] wake_own_bits;
    reg [255:0] wake_bin_bits [0:3];
    reg [255:0] lane_hit;
    reg [255:0] kill;

    integer lane;
    integer bin;

    wire [255:0] local_hit = {256{local_valid}} & (256'b1 << local_tag);
    wire [255:0] spec = bin_q[0] | bin_q[1] | bin_q[2] | bin_q[3];

    // Decode dispatch clears
    always @* begin
        clear_hit = 256'b0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            clear_hit = clear_hit | ({256{clr_valid[lane]}} & (256'b1 << clr_tag[lane*8 +: 8]));
        end
    end

    // Decode misses and fills
    always @* begin
        miss_hit = 256'b0;
        fill_hit = 256'b0;
        for (lane = 0; lane < 2; lane = lane + 1) begin
            miss_hit = miss_hit | ({256{miss_valid[lane]}} & (256'b1 << miss_tag[lane*8 +: 8]));
            fill_hit = fill_hit | ({256{fill_valid[lane]}} & (256'b1 << fill_tag[lane*8 +: 8]));
        end
    end

    // Decode wakeups with their masks
    // A register has a single producer, so two lanes never name the same tag
    // and the masks can simply be ORed.
    always @* begin
        wake_hit = 256'b0;
        wake_own_bits = 256'b0;
        for (bin = 0; bin < 4; bin = bin + 1) begin
            wake_bin_bits[bin] = 256'b0;
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_hit = {256{wake_valid[lane]}} & (256'b1 << wake_tag[lane*8 +: 8]);
            wake_hit = wake_hit | lane_hit;
            wake_own_bits = wake_own_bits | (lane_hit & {256{wake_own[lane]}});
            for (bin = 0; bin < 4; bin = bin + 1) begin
                wake_bin_bits[bin] = wake_bin_bits[bin] | (lane_hit & {256{wake_mask[lane*4+bin]}});
            end
        end
    end

    // Find registers that inherited a missed bin
    always @* begin
        kill = 256'b0;
        for (bin = 0; bin < 4; bin = bin + 1) begin
            kill = kill | (bin_q[bin] & {256{miss_bins[bin]}});
        end
        kill = kill & ~own_q;
    end

    // Update every register
    // Priority per register: dispatch clear, miss of its own load, fill,
    // wakeup, local write, then the bin clear and the miss kill.
    always @(posedge clk) begin
        if (rst) begin
            ready_q <= {256{1'b1}};
            own_q <= 256'b0;
            for (bin = 0; bin < 4; bin = bin + 1) begin
                bin_q[bin] <= 256'b0;
            end
        end else begin
            ready_q <= ~clear_hit & ~miss_hit & (fill_hit | wake_hit | (local_hit & {256{local_ready}}) | (~local_hit & ready_q & ~kill));
            own_q <= ~clear_hit & ((miss_hit & own_q) | (~miss_hit & ~fill_hit & ((wake_hit & wake_own_bits) | (~wake_hit & local_hit & {256{local_own}}) | (~wake_hit & ~local_hit & own_q))));
            for (bin = 0; bin < 4; bin = bin + 1) begin
                bin_q[bin] <= ~clear_hit & ~fill_hit & (wake_bin_bits[bin] | (~wake_hit & ((local_hit & {256{local_mask[bin]}}) | (~local_hit & bin_q[bin] & {256{~dead_bins[bin]}}))));
            end
        end
    end

    // Read ready and speculation at the heads
    genvar port;
    generate
        for (port = 0; port < HEAD_PORTS; port = port + 1) begin : g_head
            assign head_ready[port] = ready_q[head_tag[port*8 +: 8]];
            assign head_spec[port] = spec[head_tag[port*8 +: 8]];
        end
    endgenerate

    // Read masks of the issued op
    genvar bit_index;
    generate
        for (port = 0; port < MASK_PORTS; port = port + 1) begin : g_mask
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_bin
                assign mask_value[port*4+bit_index] = bin_q[bit_index][mask_tag[port*8 +: 8]];
            end
        end
    endgenerate

endmodule
