// Middle broadcast registers

module iq_broadcast (
    input             clk,
    input             reset,
    input      [7:0]  clear_valid,
    input      [63:0] clear_tag,
    input      [1:0]  miss_valid,
    input      [15:0] miss_tag,
    input      [3:0]  miss_bin,
    input      [1:0]  fill_valid,
    input      [15:0] fill_tag,
    output reg [7:0]  clr_valid,
    output reg [63:0] clr_tag,
    output reg [1:0]  tile_miss_valid,
    output reg [15:0] tile_miss_tag,
    output reg [3:0]  tile_miss_bin,
    output reg [1:0]  tile_fill_valid,
    output reg [15:0] tile_fill_tag
);

    // Dispatch clears
    always @(posedge clk) begin
        if (reset) begin
            clr_valid <= 8'd0;
        end else begin
            clr_valid <= clear_valid;
        end
        clr_tag <= clear_tag;
    end

    // Misses and fills
    always @(posedge clk) begin
        if (reset) begin
            tile_miss_valid <= 2'b00;
            tile_fill_valid <= 2'b00;
        end else begin
            tile_miss_valid <= miss_valid;
            tile_fill_valid <= fill_valid;
        end
        tile_miss_tag <= miss_tag;
        tile_miss_bin <= miss_bin;
        tile_fill_tag <= fill_tag;
    end

endmodule
