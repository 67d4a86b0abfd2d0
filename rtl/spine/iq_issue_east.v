// East issue and load pipe registers

module iq_issue_east (
    input              clk,
    input              reset,
    input      [7:0]   issue_valid,
    input      [7:0]   issue_replay,
    input      [7:0]   issue_spec,
    input      [7:0]   issue_load,
    input      [3:0]   load_bin,
    input      [23:0]  issue_src_valid,
    input      [191:0] issue_src_tag,
    input      [7:0]   issue_dst_valid,
    input      [63:0]  issue_dst_tag,
    input      [47:0]  issue_slot,
    input      [511:0] ram_read_data,
    input      [7:0]   release_valid,
    input      [47:0]  release_slot,
    output reg [7:0]   iss_valid,
    output reg [7:0]   iss_replay,
    output reg [7:0]   iss_spec,
    output reg [47:0]  iss_slot,
    output reg [7:0]   iss_load,
    output reg [23:0]  iss_src_valid,
    output reg [191:0] iss_src_tag,
    output reg [7:0]   iss_dst_valid,
    output reg [63:0]  iss_dst_tag,
    output reg [511:0] iss_payload,
    output reg [7:0]   rel_valid,
    output reg [47:0]  rel_slot,
    input      [1:0]   lp_miss_valid,
    input      [15:0]  lp_miss_tag,
    input      [1:0]   lp_fill_valid,
    input      [15:0]  lp_fill_tag,
    output     [1:0]   miss_valid,
    output     [15:0]  miss_tag,
    output     [3:0]   miss_bin,
    output     [1:0]   fill_valid,
    output     [15:0]  fill_tag
);

    // Stage 0 is level with iss_*, and the last stage with a miss that has passed its input register
    localparam LOAD_MISS_CYCLES = 4;
    localparam RECORD_STAGES = LOAD_MISS_CYCLES + 2;

    reg [1:0]  lp_miss_valid_q;
    reg [15:0] lp_miss_tag_q;
    reg [1:0]  lp_fill_valid_q;
    reg [15:0] lp_fill_tag_q;
    reg [1:0]  record_valid_q [0:RECORD_STAGES-1];
    reg [3:0]  record_bin_q [0:RECORD_STAGES-1];
    integer    stage;

    // Issue register
    always @(posedge clk) begin
        if (reset) begin
            iss_valid <= 8'd0;
            iss_replay <= 8'd0;
            iss_spec <= 8'd0;
            iss_load <= 8'd0;
        end else begin
            iss_valid <= issue_valid;
            iss_replay <= issue_replay;
            iss_spec <= issue_spec;
            iss_load <= issue_load;
        end
        iss_slot <= issue_slot;
        iss_src_valid <= issue_src_valid;
        iss_src_tag <= issue_src_tag;
        iss_dst_valid <= issue_dst_valid;
        iss_dst_tag <= issue_dst_tag;
        iss_payload <= ram_read_data;
    end

    // Release register
    always @(posedge clk) begin
        if (reset) begin
            rel_valid <= 8'd0;
        end else begin
            rel_valid <= release_valid;
        end
        rel_slot <= release_slot;
    end

    // Load pipe input register
    always @(posedge clk) begin
        if (reset) begin
            lp_miss_valid_q <= 2'b00;
            lp_fill_valid_q <= 2'b00;
        end else begin
            lp_miss_valid_q <= lp_miss_valid;
            lp_fill_valid_q <= lp_fill_valid;
        end
        lp_miss_tag_q <= lp_miss_tag;
        lp_fill_tag_q <= lp_fill_tag;
    end

    // Record the bin of each load on ports 3 and 7 until its miss is due
    always @(posedge clk) begin
        if (reset) begin
            for (stage = 0; stage < RECORD_STAGES; stage = stage + 1) begin
                record_valid_q[stage] <= 2'b00;
            end
        end else begin
            record_valid_q[0] <= {issue_valid[7] & issue_load[7], issue_valid[3] & issue_load[3]};
            for (stage = 1; stage < RECORD_STAGES; stage = stage + 1) begin
                record_valid_q[stage] <= record_valid_q[stage-1];
            end
        end
        record_bin_q[0] <= load_bin;
        for (stage = 1; stage < RECORD_STAGES; stage = stage + 1) begin
            record_bin_q[stage] <= record_bin_q[stage-1];
        end
    end

    // Attach the bin of the load that was on the port four cycles before the miss.
    // A miss with no load at that time names no bin and is dropped.
    assign miss_valid = lp_miss_valid_q & record_valid_q[RECORD_STAGES-1];
    assign miss_tag = lp_miss_tag_q;
    assign miss_bin = record_bin_q[RECORD_STAGES-1];
    assign fill_valid = lp_fill_valid_q;
    assign fill_tag = lp_fill_tag_q;

endmodule
