// Column interface registers

module iq_column (
    input             clk,
    input             core_reset,
    input             reset,
    output reg        tile_reset,
    input             crossbar_valid,
    input      [2:0]  crossbar_src_valid,
    input      [23:0] crossbar_src_tag,
    input             crossbar_dst_valid,
    input      [7:0]  crossbar_dst_tag,
    input             crossbar_load,
    input      [5:0]  crossbar_slot,
    output reg        in_valid,
    output reg [2:0]  in_src_valid,
    output reg [23:0] in_src_tag,
    output reg        in_dst_valid,
    output reg [7:0]  in_dst_tag,
    output reg        in_load,
    output reg [5:0]  in_slot,
    input             tile_iss_valid,
    input             tile_iss_replay,
    input             tile_iss_spec,
    input             tile_iss_load,
    input      [1:0]  tile_iss_bin,
    input      [2:0]  tile_iss_src_valid,
    input      [23:0] tile_iss_src_tag,
    input             tile_iss_dst_valid,
    input      [7:0]  tile_iss_dst_tag,
    input      [5:0]  tile_iss_slot,
    output reg        issue_valid,
    output reg        issue_replay,
    output reg        issue_spec,
    output reg        issue_load,
    output reg [1:0]  issue_bin,
    output reg [2:0]  issue_src_valid,
    output reg [23:0] issue_src_tag,
    output reg        issue_dst_valid,
    output reg [7:0]  issue_dst_tag,
    output reg [5:0]  issue_slot,
    input      [1:0]  tile_free_valid,
    input      [11:0] tile_free_slot,
    input             tile_credit_valid,
    output reg [1:0]  free_valid,
    output reg [11:0] free_slot,
    output reg        credit_valid,
    input             tile_wake_valid,
    input      [7:0]  tile_wake_tag,
    output reg        wake_valid,
    output reg [7:0]  wake_tag
);

    // Tile reset, one flop per column so that every tile leaves reset in the same cycle
    always @(posedge clk) begin
        tile_reset <= core_reset;
    end

    // Op from the crossbar to the tile
    always @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= crossbar_valid;
        end
        in_src_valid <= crossbar_src_valid;
        in_src_tag <= crossbar_src_tag;
        in_dst_valid <= crossbar_dst_valid;
        in_dst_tag <= crossbar_dst_tag;
        in_load <= crossbar_load;
        in_slot <= crossbar_slot;
    end

    // Issued op on its way east
    always @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_replay <= 1'b0;
            issue_spec <= 1'b0;
            issue_load <= 1'b0;
        end else begin
            issue_valid <= tile_iss_valid;
            issue_replay <= tile_iss_replay;
            issue_spec <= tile_iss_spec;
            issue_load <= tile_iss_load;
        end
        issue_bin <= tile_iss_bin;
        issue_src_valid <= tile_iss_src_valid;
        issue_src_tag <= tile_iss_src_tag;
        issue_dst_valid <= tile_iss_dst_valid;
        issue_dst_tag <= tile_iss_dst_tag;
        issue_slot <= tile_iss_slot;
    end

    // Freed slots and window credits
    always @(posedge clk) begin
        if (reset) begin
            free_valid <= 2'b00;
            credit_valid <= 1'b0;
        end else begin
            free_valid <= tile_free_valid;
            credit_valid <= tile_credit_valid;
        end
        free_slot <= tile_free_slot;
    end

    // Wakeup tag, registered once beside the column
    always @(posedge clk) begin
        if (reset) begin
            wake_valid <= 1'b0;
        end else begin
            wake_valid <= tile_wake_valid;
        end
        wake_tag <= tile_wake_tag;
    end

endmodule
