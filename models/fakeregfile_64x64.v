// Payload register file model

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

    reg [63:0] memory [0:63];
    reg [63:0] rdata_q;

    // Faults, off unless a plusarg names this instance
    // +ram_stuck=u_ramK holds data bit +ram_stuck_bit (45) of every word at +ram_stuck_value (0).
    // +ram_alias=u_ramK holds address bit +ram_alias_bit (5) at 0 on both ports, so that words
    // A and A + 32 share one row. The name is matched in the instance path, which keeps the
    // match working in the RTL and in a netlist that escapes the flattened instance name.
    reg            stuck_on;
    reg            stuck_value;
    integer        stuck_bit;
    reg            alias_on;
    integer        alias_bit;
    integer        setting;
    reg [8*32-1:0] wanted;
    reg [8*256-1:0] path;

    function path_names;
        input [8*32-1:0] name;
        integer length;
        integer start;
        integer n;
        reg     same;
        reg [7:0] after;
        begin
            path_names = 1'b0;
            length = 0;
            for (n = 0; n < 32; n = n + 1) begin
                if (name[8*n +: 8] != 8'd0) begin
                    length = n + 1;
                end
            end
            for (start = 0; start + length <= 256; start = start + 1) begin
                same = (length != 0);
                for (n = 0; n < length; n = n + 1) begin
                    if (path[8*(start + n) +: 8] != name[8*n +: 8]) begin
                        same = 1'b0;
                    end
                end
                after = (start == 0) ? 8'd0 : path[8*(start - 1) +: 8];
                if (same && !(after >= "0" && after <= "9")) begin
                    path_names = 1'b1;
                end
            end
        end
    endfunction

    initial begin
        stuck_on = 1'b0;
        stuck_value = 1'b0;
        stuck_bit = 45;
        alias_on = 1'b0;
        alias_bit = 5;
        $sformat(path, "%m");
        wanted = 0;
        if ($value$plusargs("ram_stuck=%s", wanted) && path_names(wanted)) begin
            stuck_on = 1'b1;
            if ($value$plusargs("ram_stuck_bit=%d", setting)) begin
                stuck_bit = setting;
            end
            if ($value$plusargs("ram_stuck_value=%d", setting)) begin
                stuck_value = setting[0];
            end
            $display("%m: fault, data bit %0d stuck at %0d", stuck_bit, stuck_value);
        end
        wanted = 0;
        if ($value$plusargs("ram_alias=%s", wanted) && path_names(wanted)) begin
            alias_on = 1'b1;
            if ($value$plusargs("ram_alias_bit=%d", setting)) begin
                alias_bit = setting;
            end
            $display("%m: fault, address bit %0d stuck at 0", alias_bit);
        end
    end

    wire [63:0] stuck_mask = {63'd0, stuck_on} << stuck_bit;
    wire [63:0] stuck_data = stuck_value ? stuck_mask : 64'd0;
    wire [5:0]  alias_mask = ~({5'd0, alias_on} << alias_bit);
    wire [5:0]  write_address = waddr_in & alias_mask;
    wire [5:0]  read_address = raddr_in & alias_mask;

    // Write the masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[write_address] <= (((memory[write_address] & ~wmask_in) | (wdata_in & wmask_in)) & ~stuck_mask) | stuck_data;
        end
    end

    // Register the read word
    // A read of the word written on the same edge returns the old word.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_q <= memory[read_address];
        end
    end

    assign rdata_out = rdata_q;

endmodule
