// Window 0 credit counter

module iq_credit_counter #(
    parameter WINDOW_DEPTH = 8
) (
    input  clk,
    input  reset,
    input  take,
    input  give,
    output available
);

    reg [4:0] count_q;

    always @(posedge clk) begin
        if (reset) begin
            count_q <= WINDOW_DEPTH[4:0];
        end else if (take && !give) begin
            count_q <= count_q - 5'd1;
        end else if (give && !take) begin
            count_q <= count_q + 5'd1;
        end
    end

    // Count the grant of the last cycle, which take still carries, as spent
    assign available = (count_q > 5'd1) || ((count_q == 5'd1) && !take);

endmodule
