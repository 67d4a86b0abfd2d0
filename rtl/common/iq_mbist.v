// March C- MBIST controller

module iq_mbist #(
    parameter READ_LATENCY = 1
) (
    input          clk,
    input          reset,
    input          start,
    input          drained,
    output         busy,
    output         done,
    output         fail,
    output [7:0]   result,
    output         draining,
    output         bist_mode,
    output         bist_write_enable,
    output         bist_read_enable,
    output [5:0]   bist_address,
    output [63:0]  bist_write_data,
    input  [511:0] bist_read_data
);

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_DRAIN = 2'd1;
    localparam STATE_MARCH = 2'd2;
    localparam STATE_FLUSH = 2'd3;

    reg [1:0]              state_q;
    reg [2:0]              element_q;
    reg [5:0]              address_q;
    reg                    write_step_q;
    reg [READ_LATENCY-1:0] compare_valid_q;
    reg [READ_LATENCY-1:0] compare_ones_q;
    reg [7:0]              fail_flags_q;
    reg                    done_q;
    reg                    fail_q;
    reg [7:0]              result_q;

    wire       marching;
    wire       element_reads;
    wire       element_writes;
    wire       element_up;
    wire       read_ones;
    wire       write_ones;
    wire       last_step;
    wire       last_address;
    wire [2:0] next_element;
    wire       next_element_up;
    wire [7:0] mismatch;

    // Decode the March C- element
    // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), down(r0).
    assign marching        = state_q == STATE_MARCH;
    assign element_reads   = element_q != 3'd0;
    assign element_writes  = element_q != 3'd5;
    assign element_up      = element_q <= 3'd2;
    assign read_ones       = (element_q == 3'd2) || (element_q == 3'd4);
    assign write_ones      = (element_q == 3'd1) || (element_q == 3'd3);
    assign last_step       = write_step_q || !element_writes;
    assign last_address    = element_up ? (address_q == 6'd63) : (address_q == 6'd0);
    assign next_element    = element_q + 3'd1;
    assign next_element_up = next_element <= 3'd2;

    // Step through the elements
    // A read-write element spends two cycles on each address, reading first, so a word is
    // never read and written on the same edge.
    always @(posedge clk) begin
        if (reset) begin
            state_q      <= STATE_IDLE;
            element_q    <= 3'd0;
            address_q    <= 6'd0;
            write_step_q <= 1'b0;
        end else begin
            case (state_q)
                STATE_IDLE: begin
                    if (start) begin
                        state_q <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (drained) begin
                        state_q      <= STATE_MARCH;
                        element_q    <= 3'd0;
                        address_q    <= 6'd0;
                        write_step_q <= 1'b1;
                    end
                end
                STATE_MARCH: begin
                    if (!last_step) begin
                        write_step_q <= 1'b1;
                    end else if (!last_address) begin
                        address_q    <= element_up ? address_q + 6'd1 : address_q - 6'd1;
                        write_step_q <= !element_reads;
                    end else if (element_q == 3'd5) begin
                        state_q <= STATE_FLUSH;
                    end else begin
                        element_q    <= next_element;
                        address_q    <= next_element_up ? 6'd0 : 6'd63;
                        write_step_q <= 1'b0;
                    end
                end
                default: begin
                    if (compare_valid_q == {READ_LATENCY{1'b0}}) begin
                        state_q <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Drive the RAM ports
    assign bist_mode         = marching || (state_q == STATE_FLUSH);
    assign bist_write_enable = marching && element_writes && write_step_q;
    assign bist_read_enable  = marching && element_reads && !write_step_q;
    assign bist_address      = address_q;
    assign bist_write_data   = {64{write_ones}};

    // Delay the expected value to the read data
    integer stage;

    always @(posedge clk) begin
        if (reset) begin
            compare_valid_q <= {READ_LATENCY{1'b0}};
            compare_ones_q  <= {READ_LATENCY{1'b0}};
        end else begin
            compare_valid_q[0] <= bist_read_enable;
            compare_ones_q[0]  <= read_ones;
            for (stage = 1; stage < READ_LATENCY; stage = stage + 1) begin
                compare_valid_q[stage] <= compare_valid_q[stage-1];
                compare_ones_q[stage]  <= compare_ones_q[stage-1];
            end
        end
    end

    // Compare every RAM against the all-zero or all-one word
    genvar ram;
    generate
        for (ram = 0; ram < 8; ram = ram + 1) begin : gen_compare
            wire [63:0] word = bist_read_data[ram*64 +: 64];
            assign mismatch[ram] = compare_ones_q[READ_LATENCY-1] ? !(&word) : (|word);
        end
    endgenerate

    // Collect the failing RAMs
    always @(posedge clk) begin
        if (reset) begin
            fail_flags_q <= 8'd0;
        end else if ((state_q == STATE_IDLE) && start) begin
            fail_flags_q <= 8'd0;
        end else if (compare_valid_q[READ_LATENCY-1]) begin
            fail_flags_q <= fail_flags_q | mismatch;
        end
    end

    // Publish the result at the end of the run
    always @(posedge clk) begin
        if (reset) begin
            done_q   <= 1'b0;
            fail_q   <= 1'b0;
            result_q <= 8'd0;
        end else if ((state_q == STATE_IDLE) && start) begin
            done_q   <= 1'b0;
            fail_q   <= 1'b0;
            result_q <= 8'd0;
        end else if ((state_q == STATE_FLUSH) && (compare_valid_q == {READ_LATENCY{1'b0}})) begin
            done_q   <= 1'b1;
            fail_q   <= |fail_flags_q;
            result_q <= fail_flags_q;
        end
    end

    assign busy     = state_q != STATE_IDLE;
    assign draining = state_q == STATE_DRAIN;
    assign done     = done_q;
    assign fail     = fail_q;
    assign result   = result_q;

endmodule
