// Cell models for formal runs of the spine

module AO22x2_ASAP7_75t_R (
    output Y,
    input  A1,
    input  A2,
    input  B1,
    input  B2
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_R (
    output Y,
    input  A
);
    assign Y = ~A;
endmodule

module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  CLK,
    input  ENA,
    input  SE
);
    reg enable;

    always @* begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module fakeregfile_64x64 (
    input         rclk,
    input         wclk,
    input         ren_in,
    input         wen_in,
    input  [5:0]  raddr_in,
    input  [5:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in,
    output [63:0] rdata_out
);
    assign rdata_out = $anyseq;
endmodule
