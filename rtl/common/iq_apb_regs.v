// APB register block

module iq_apb_regs (
    input         pclk,
    input         apb_reset,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0] apb_pwdata,
    input  [3:0]  apb_pstrb,
    input  [2:0]  apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,
    input         clk,
    input         core_reset,
    output        mbist_start,
    input         mbist_busy,
    input         mbist_done,
    input         mbist_fail,
    input  [7:0]  mbist_result,
    input         mbist_draining,
    input         load_error,
    input  [2:0]  load_error_tile,
    input  [2:0]  load_error_lane,
    output [3:0]  dispatch_gap
);

    localparam [11:0] ADDRESS_ID            = 12'h000;
    localparam [11:0] ADDRESS_STATUS        = 12'h004;
    localparam [11:0] ADDRESS_MBIST_CONTROL = 12'h008;
    localparam [11:0] ADDRESS_MBIST_RESULT  = 12'h00C;
    localparam [11:0] ADDRESS_ERROR_STATUS  = 12'h010;
    localparam [11:0] ADDRESS_DISPATCH_THROTTLE = 12'h014;

    localparam [31:0] ID_VALUE = 32'h1B0A_0002;

    localparam [4:0] RELEASE_HOLD = 5'd31;

    localparam [2:0] SELECT_STATUS            = 3'd0;
    localparam [2:0] SELECT_MBIST_CONTROL     = 3'd1;
    localparam [2:0] SELECT_MBIST_RESULT      = 3'd2;
    localparam [2:0] SELECT_ERROR_STATUS      = 3'd3;
    localparam [2:0] SELECT_DISPATCH_THROTTLE = 3'd4;

    // APB domain state
    reg        request_q;
    reg        waiting_q;
    reg [1:0]  reset_wait_q;
    reg [2:0]  command_select_q;
    reg        command_write_q;
    reg        command_bit_q;
    reg [2:0]  command_data_q;
    reg        command_strobe_q;
    reg        pready_q;
    reg        pslverr_q;
    reg [31:0] prdata_q;

    // Core domain state
    reg        ack_q;
    reg        fresh_q;
    reg [4:0]  release_count_q;
    reg        ack_error_q;
    reg [10:0] ack_data_q;
    reg        start_q;
    reg        error_valid_q;
    reg        overflow_q;
    reg [2:0]  error_tile_q;
    reg [2:0]  error_lane_q;
    reg [3:0]  gap_q;

    wire core_reset_seen;
    wire ack_seen;
    wire request_seen;

    // Synchronise the handshake and the core reset
    iq_sync #(
        .WIDTH(1)
    ) u_core_reset_sync (
        .clk(pclk),
        .d  (core_reset),
        .q  (core_reset_seen)
    );

    iq_sync #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(pclk),
        .d  (ack_q),
        .q  (ack_seen)
    );

    iq_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(clk),
        .d  (request_q),
        .q  (request_seen)
    );

    // Decode the APB access
    wire access         = apb_psel && apb_penable && !pready_q && !waiting_q;
    wire write_bit      = apb_pwdata[0] && apb_pstrb[0];
    wire handshake_idle = !request_q && !ack_seen;

    wire hit_id            = apb_paddr == ADDRESS_ID;
    wire hit_status        = apb_paddr == ADDRESS_STATUS;
    wire hit_mbist_control = apb_paddr == ADDRESS_MBIST_CONTROL;
    wire hit_mbist_result  = apb_paddr == ADDRESS_MBIST_RESULT;
    wire hit_error_status  = apb_paddr == ADDRESS_ERROR_STATUS;
    wire hit_dispatch_throttle = apb_paddr == ADDRESS_DISPATCH_THROTTLE;

    wire status_read  = hit_status && !apb_pwrite;
    wire control_read = hit_mbist_control && !apb_pwrite;
    wire core_access  = status_read || (hit_mbist_result && !apb_pwrite)
                     || (hit_mbist_control && apb_pwrite) || hit_error_status || hit_dispatch_throttle;

    reg [2:0] access_select;

    always @(*) begin
        if (hit_status) begin
            access_select = SELECT_STATUS;
        end else if (hit_mbist_control) begin
            access_select = SELECT_MBIST_CONTROL;
        end else if (hit_mbist_result) begin
            access_select = SELECT_MBIST_RESULT;
        end else if (hit_dispatch_throttle) begin
            access_select = SELECT_DISPATCH_THROTTLE;
        end else begin
            access_select = SELECT_ERROR_STATUS;
        end
    end

    // Answer the access or run the handshake
    // A waiting access is answered with an error only after the core has been seen in reset for
    // four cycles, because after a shorter reset the core may still take the request. The request
    // stays up until the core acknowledges it, so that both sides return to idle together.
    always @(posedge pclk) begin
        if (apb_reset) begin
            request_q    <= 1'b0;
            waiting_q    <= 1'b0;
            reset_wait_q <= 2'd0;
            pready_q     <= 1'b0;
            pslverr_q    <= 1'b0;
            prdata_q     <= 32'd0;
        end else begin
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q  <= 32'd0;

            if (request_q && ack_seen) begin
                request_q <= 1'b0;
            end

            if (waiting_q) begin
                if (ack_seen) begin
                    waiting_q <= 1'b0;
                    pready_q  <= 1'b1;
                    if ((command_select_q == SELECT_STATUS) && (ack_error_q || core_reset_seen)) begin
                        prdata_q <= 32'd1;
                    end else if (command_select_q == SELECT_STATUS) begin
                        prdata_q <= {21'd0, ack_data_q};
                    end else if (ack_error_q) begin
                        pslverr_q <= 1'b1;
                    end else begin
                        prdata_q <= {21'd0, ack_data_q};
                    end
                end else if (core_reset_seen && (reset_wait_q == 2'd3)) begin
                    waiting_q <= 1'b0;
                    pready_q  <= 1'b1;
                    if (command_select_q == SELECT_STATUS) begin
                        prdata_q <= 32'd1;
                    end else begin
                        pslverr_q <= 1'b1;
                    end
                end else if (core_reset_seen) begin
                    reset_wait_q <= reset_wait_q + 2'd1;
                end else begin
                    reset_wait_q <= 2'd0;
                end
            end else if (access) begin
                if (hit_id && !apb_pwrite) begin
                    pready_q <= 1'b1;
                    prdata_q <= ID_VALUE;
                end else if (control_read) begin
                    pready_q  <= 1'b1;
                    pslverr_q <= core_reset_seen;
                end else if (core_access && core_reset_seen) begin
                    pready_q <= 1'b1;
                    if (status_read) begin
                        prdata_q <= 32'd1;
                    end else begin
                        pslverr_q <= 1'b1;
                    end
                end else if (core_access) begin
                    if (handshake_idle) begin
                        request_q        <= 1'b1;
                        waiting_q        <= 1'b1;
                        reset_wait_q     <= 2'd0;
                        command_select_q <= access_select;
                        command_write_q  <= apb_pwrite;
                        command_bit_q    <= write_bit;
                        command_data_q   <= apb_pwdata[3:1];
                        command_strobe_q <= apb_pstrb[0];
                    end
                end else begin
                    pready_q  <= 1'b1;
                    pslverr_q <= 1'b1;
                end
            end
        end
    end

    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q;
    assign apb_prdata  = prdata_q;

    // Serve the request in the core domain
    // A request that is up in the first three cycles after the core leaves reset was made before
    // or during the reset, so it is acknowledged with an error and has no effect. No request is
    // served in the first 31 cycles (39 ns, about four pclk periods), so that the APB side has
    // sampled or dropped any acknowledge from before the reset before the data can change.
    wire settled       = release_count_q == RELEASE_HOLD;
    wire serve         = !core_reset && settled && request_seen && !ack_q;
    wire perform       = serve && !fresh_q;
    wire start_command = perform && command_write_q && (command_select_q == SELECT_MBIST_CONTROL) && command_bit_q;
    wire clear_command = perform && command_write_q && (command_select_q == SELECT_ERROR_STATUS) && command_bit_q;
    wire gap_command   = perform && command_write_q && (command_select_q == SELECT_DISPATCH_THROTTLE) && command_strobe_q;

    reg [10:0] read_value;

    always @(*) begin
        case (command_select_q)
            SELECT_STATUS:       read_value = {6'd0, mbist_draining, mbist_fail, mbist_done, mbist_busy, 1'b0};
            SELECT_MBIST_RESULT: read_value = {3'd0, mbist_result};
            SELECT_ERROR_STATUS: read_value = {error_lane_q, 1'b0, error_tile_q, 2'd0, overflow_q, error_valid_q};
            SELECT_DISPATCH_THROTTLE: read_value = {7'd0, gap_q};
            default:             read_value = 11'd0;
        endcase
    end

    always @(posedge clk) begin
        if (core_reset) begin
            release_count_q <= 5'd0;
            ack_q           <= 1'b0;
            fresh_q         <= 1'b1;
            start_q         <= 1'b0;
        end else begin
            start_q <= start_command;
            if (!settled) begin
                release_count_q <= release_count_q + 5'd1;
            end
            if (!request_seen) begin
                ack_q <= 1'b0;
                if (release_count_q >= 5'd3) begin
                    fresh_q <= 1'b0;
                end
            end else if (serve) begin
                ack_q <= 1'b1;
            end
        end
    end

    // Hold the acknowledge data
    // These flops have no reset because the APB side may sample them until it sees the
    // acknowledge fall.
    always @(posedge clk) begin
        if (serve) begin
            ack_error_q <= fresh_q;
            ack_data_q  <= fresh_q ? 11'd0 : read_value;
        end
    end

    assign mbist_start = start_q;

    // Record the first load error
    always @(posedge clk) begin
        if (core_reset) begin
            error_valid_q <= 1'b0;
            error_tile_q  <= 3'd0;
            error_lane_q  <= 3'd0;
        end else if (load_error && (!error_valid_q || clear_command)) begin
            error_valid_q <= 1'b1;
            error_tile_q  <= load_error_tile;
            error_lane_q  <= load_error_lane;
        end else if (clear_command) begin
            error_valid_q <= 1'b0;
            error_tile_q  <= 3'd0;
            error_lane_q  <= 3'd0;
        end
    end

    // Record that a further load error came while the first was held
    // A clear in the same cycle wins, since the error then becomes the new first error.
    always @(posedge clk) begin
        if (core_reset) begin
            overflow_q <= 1'b0;
        end else if (clear_command) begin
            overflow_q <= 1'b0;
        end else if (load_error && error_valid_q) begin
            overflow_q <= 1'b1;
        end
    end

    // Hold the dispatch throttle gap
    // command_bit_q is bit 0 of the written data whenever the strobe of byte 0 is set.
    always @(posedge clk) begin
        if (core_reset) begin
            gap_q <= 4'd0;
        end else if (gap_command) begin
            gap_q <= {command_data_q, command_bit_q};
        end
    end

    assign dispatch_gap = gap_q;

endmodule
