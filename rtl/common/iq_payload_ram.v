// Payload RAM with MBIST port

module iq_payload_ram (
    input         clk,
    input         write_enable,
    input  [5:0]  write_address,
    input  [63:0] write_data,
    input         read_enable,
    input  [5:0]  read_address,
    output [63:0] read_data,
    input         bist_mode,
    input         bist_write_enable,
    input         bist_read_enable,
    input  [5:0]  bist_address,
    input  [63:0] bist_write_data
);

    wire        macro_write_enable;
    wire [5:0]  macro_write_address;
    wire [63:0] macro_write_data;
    wire        macro_read_enable;
    wire [5:0]  macro_read_address;

    // Select the MBIST port
    assign macro_write_enable  = bist_mode ? bist_write_enable : write_enable;
    assign macro_write_address = bist_mode ? bist_address : write_address;
    assign macro_write_data    = bist_mode ? bist_write_data : write_data;
    assign macro_read_enable   = bist_mode ? bist_read_enable : read_enable;
    assign macro_read_address  = bist_mode ? bist_address : read_address;

    fakeregfile_64x64 u_macro (
        .rclk     (clk),
        .wclk     (clk),
        .ren_in   (macro_read_enable),
        .wen_in   (macro_write_enable),
        .raddr_in (macro_read_address),
        .waddr_in (macro_write_address),
        .wdata_in (macro_write_data),
        .wmask_in ({64{1'b1}}),
        .rdata_out(read_data)
    );

endmodule
