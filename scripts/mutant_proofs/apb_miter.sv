// APB register block against its mutant copy

module apb_miter (
    input         pclk,
    input         clk,
    input         apb_reset,
    input         core_reset,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    input  [3:0]  apb_pstrb,
    input  [2:0]  apb_pprot,
    input         mbist_busy,
    input         mbist_done,
    input         mbist_fail,
    input  [7:0]  mbist_result,
    input         mbist_draining,
    input         load_error,
    input  [2:0]  load_error_tile,
    input  [2:0]  load_error_lane
);

    wire [31:0] golden_prdata;
    wire [31:0] mutant_prdata;
    wire        golden_pready;
    wire        mutant_pready;
    wire        golden_pslverr;
    wire        mutant_pslverr;
    wire        golden_start;
    wire        mutant_start;

    iq_apb_regs golden (
        .pclk(pclk), .apb_reset(apb_reset), .apb_psel(apb_psel), .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb),
        .apb_pprot(apb_pprot), .apb_prdata(golden_prdata), .apb_pready(golden_pready),
        .apb_pslverr(golden_pslverr), .clk(clk), .core_reset(core_reset), .mbist_start(golden_start),
        .mbist_busy(mbist_busy), .mbist_done(mbist_done), .mbist_fail(mbist_fail),
        .mbist_result(mbist_result), .mbist_draining(mbist_draining), .load_error(load_error),
        .load_error_tile(load_error_tile), .load_error_lane(load_error_lane)
    );

    iq_apb_regs_mutant mutant (
        .pclk(pclk), .apb_reset(apb_reset), .apb_psel(apb_psel), .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb),
        .apb_pprot(apb_pprot), .apb_prdata(mutant_prdata), .apb_pready(mutant_pready),
        .apb_pslverr(mutant_pslverr), .clk(clk), .core_reset(core_reset), .mbist_start(mutant_start),
        .mbist_busy(mbist_busy), .mbist_done(mbist_done), .mbist_fail(mbist_fail),
        .mbist_result(mbist_result), .mbist_draining(mbist_draining), .load_error(load_error),
        .load_error_tile(load_error_tile), .load_error_lane(load_error_lane)
    );

    // Count solver steps up to the end of the reset
    reg [3:0] step = 4'd0;
    reg       past_clk;
    reg       past_pclk;
    reg       past_core_reset;
    reg       past_apb_reset;

    always @($global_clock) begin
        if (step != 4'd15) begin
            step <= step + 4'd1;
        end
        past_clk <= clk;
        past_pclk <= pclk;
        past_core_reset <= core_reset;
        past_apb_reset <= apb_reset;
    end

    // Change each reset only at a rising edge of its own clock
    // In the block both come from flops, so the core never misses a reset that the APB side sees.
    always @* begin
        if (step != 4'd0 && !(clk && !past_clk)) begin
            assume(core_reset == past_core_reset);
        end
        if (step != 4'd0 && !(pclk && !past_pclk)) begin
            assume(apb_reset == past_apb_reset);
        end
    end

    // Hold both resets for six edges of each clock
    // The synchronizers have no reset, so they are flushed by clock edges inside the reset.
    always @* begin
        if (step < 4'd12) begin
            assume(apb_reset && core_reset);
            assume(pclk == step[0] && clk == step[0]);
        end
    end

    // Compare every output after the reset
    always @* begin
        if (step == 4'd15) begin
            assert(golden_prdata == mutant_prdata);
            assert(golden_pready == mutant_pready);
            assert(golden_pslverr == mutant_pslverr);
            assert(golden_start == mutant_start);
        end
    end

endmodule
