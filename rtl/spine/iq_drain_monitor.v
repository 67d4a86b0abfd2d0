// Drain monitor for memory test

module iq_drain_monitor (
    input         clk,
    input         reset,
    input         disp_ready,
    input         gap_running,
    input         group_empty,
    input  [7:0]  tile_idle,
    input  [7:0]  tile_iss_valid,
    input  [15:0] tile_free_valid,
    input  [7:0]  tile_credit_valid,
    input  [7:0]  crossbar_valid,
    input  [7:0]  in_valid,
    input  [7:0]  issue_valid,
    input  [15:0] free_valid,
    input  [7:0]  credit_valid,
    input  [7:0]  iss_valid,
    input  [7:0]  rel_valid,
    output reg    drained
);

    wire tile_busy;
    wire inbound_busy;
    wire outbound_busy;
    reg  tile_input_q;

    // Hold an op sent on in_valid for one more cycle. The tile input register holds it then, and
    // the tile's registered idle output shows that register only a cycle later.
    always @(posedge clk) begin
        if (reset) begin
            tile_input_q <= 1'b0;
        end else begin
            tile_input_q <= |in_valid;
        end
    end

    // Count an op as in flight until its last release and credit have left the spine
    assign tile_busy = (|tile_iss_valid) | (|tile_free_valid) | (|tile_credit_valid) | ~(&tile_idle);
    assign inbound_busy = ~group_empty | (|crossbar_valid) | (|in_valid) | tile_input_q;
    assign outbound_busy = (|issue_valid) | (|free_valid) | (|credit_valid) | (|iss_valid) | (|rel_valid);

    // Wait for disp_ready to fall as well, because a group accepted in this cycle is not yet in the buffer.
    // Wait also for a throttle gap to end, because disp_ready can rise in the cycle after its last one.
    always @(posedge clk) begin
        if (reset) begin
            drained <= 1'b0;
        end else begin
            drained <= !disp_ready && !gap_running && !tile_busy && !inbound_busy && !outbound_busy;
        end
    end

endmodule
