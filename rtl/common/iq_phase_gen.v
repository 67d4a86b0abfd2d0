// Scan shift phase generator

module iq_phase_gen (
    input        scan_clk,
    input        scan_en,
    output [4:0] phase
);

    reg [4:0] ring_q;
    reg       ring_one_hot;

    // Check the ring state
    always @(*) begin
        case (ring_q)
            5'b00001: ring_one_hot = 1'b1;
            5'b00010: ring_one_hot = 1'b1;
            5'b00100: ring_one_hot = 1'b1;
            5'b01000: ring_one_hot = 1'b1;
            5'b10000: ring_one_hot = 1'b1;
            default:  ring_one_hot = 1'b0;
        endcase
    end

    // Rotate in shift, load phase 0 otherwise
    // A state that is not one-hot also reloads phase 0, so that a bad power-up state lasts
    // one scan_clk cycle at most.
    always @(posedge scan_clk) begin
        if (scan_en && ring_one_hot) begin
            ring_q <= {ring_q[3:0], ring_q[4]};
        end else begin
            ring_q <= 5'b00001;
        end
    end

    // Gate scan_clk per phase
    iq_clock_gate u_gate0 (
        .clk        (scan_clk),
        .enable     (ring_q[0]),
        .test_enable(1'b0),
        .gated_clk  (phase[0])
    );

    iq_clock_gate u_gate1 (
        .clk        (scan_clk),
        .enable     (ring_q[1]),
        .test_enable(1'b0),
        .gated_clk  (phase[1])
    );

    iq_clock_gate u_gate2 (
        .clk        (scan_clk),
        .enable     (ring_q[2]),
        .test_enable(1'b0),
        .gated_clk  (phase[2])
    );

    iq_clock_gate u_gate3 (
        .clk        (scan_clk),
        .enable     (ring_q[3]),
        .test_enable(1'b0),
        .gated_clk  (phase[3])
    );

    iq_clock_gate u_gate4 (
        .clk        (scan_clk),
        .enable     (ring_q[4]),
        .test_enable(1'b0),
        .gated_clk  (phase[4])
    );

endmodule
