// Reset from an unknown state
`timescale 1ns/1ps

module reset_tb;

    localparam real CLK_HALF = 0.625;
    localparam real PCLK_HALF = 5.0;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int APB_RESET_CYCLES = 4;
    localparam int READY_CYCLES = 8;
    localparam int HANG_CYCLES = 16;
    localparam int OUTPUTS = 7;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    wire          disp_ready;
    wire  [7:0]   iss_valid;
    wire  [7:0]   iss_replay;
    wire  [7:0]   iss_spec;
    wire  [7:0]   rel_valid;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    baroque_iq dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .scan_clk      (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       ('0),
        .scan_out      (),
        .disp_valid    ('0),
        .disp_ready    (disp_ready),
        .disp_tile     ('0),
        .disp_src_valid('0),
        .disp_src_tag  ('0),
        .disp_dst_valid('0),
        .disp_dst_tag  ('0),
        .disp_load     ('0),
        .disp_payload  ('0),
        .iss_valid     (iss_valid),
        .iss_replay    (iss_replay),
        .iss_spec      (iss_spec),
        .iss_slot      (),
        .iss_load      (),
        .iss_src_valid (),
        .iss_src_tag   (),
        .iss_dst_valid (),
        .iss_dst_tag   (),
        .iss_payload   (),
        .rel_valid     (rel_valid),
        .rel_slot      (),
        .lp_miss_valid ('0),
        .lp_miss_tag   ('0),
        .lp_fill_valid ('0),
        .lp_fill_tag   ('0),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    ('0),
        .apb_pstrb     ('0),
        .apb_pprot     ('0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr)
    );

    string       names [OUTPUTS] = '{"disp_ready", "iss_valid", "iss_replay", "iss_spec", "rel_valid", "apb_pready",
                                    "apb_pslverr"};
    bit          core_acted = 1'b0;
    bit          apb_acted = 1'b0;
    logic [7:0]  in_reset [OUTPUTS];
    logic [7:0]  last [OUTPUTS];
    int          unknown [OUTPUTS];
    int          samples [OUTPUTS];
    int          read_samples = 0;
    int          read_unknown = 0;
    int          widths [OUTPUTS] = '{1, 8, 8, 8, 8, 1, 1};
    int          checks = 0;
    int          failures = 0;

    // Run both clocks from time 0
    always #(CLK_HALF) clk = ~clk;
    always #(PCLK_HALF) pclk = ~pclk;

    // Sample one output after its reset has acted
    task automatic observe(int index, logic [7:0] value);
        last[index] = value;
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0) $display("reset: %0t ps: %s is %b", $time, names[index], value);
            unknown[index]++;
        end
    endtask

    always @(negedge clk) begin
        if (core_acted) begin
            observe(0, {7'd0, disp_ready});
            observe(1, iss_valid);
            observe(2, iss_replay);
            observe(3, iss_spec);
            observe(4, rel_valid);
        end
    end

    always @(negedge pclk) begin
        if (apb_acted) begin
            observe(5, {7'd0, apb_pready});
            observe(6, {7'd0, apb_pslverr});
            if (apb_psel === 1'b1 && apb_pready === 1'b1) begin
                read_samples++;
                if ($isunknown(apb_prdata)) begin
                    $display("reset: %0t ps: apb_prdata is %h with apb_psel and apb_pready high", $time, apb_prdata);
                    read_unknown++;
                end
            end
        end
    end

    // Count one check
    task automatic judge(bit passed);
        checks++;
        if (!passed) failures++;
    endtask

    function automatic string bits_text(logic [7:0] value, int width);
        string text = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--) text = {text, $sformatf("%b", value[bit_index])};
        return text;
    endfunction

    // Read one register and wait for its end
    task automatic apb_read(logic [11:0] address);
        int waits;
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_paddr <= address;
        @(posedge pclk);
        apb_penable <= 1'b1;
        waits = 0;
        do begin
            @(posedge pclk);
            waits++;
        end while (apb_pready !== 1'b1 && waits <= HANG_CYCLES);
        judge(apb_pready === 1'b1);
        if (apb_pready !== 1'b1) begin
            $display("reset: read of 0x%03h hangs: apb_pready is %b after %0d cycles", address, apb_pready, waits);
        end else begin
            $display("reset: read of 0x%03h: apb_prdata %h, apb_pslverr %b, %0d wait states", address, apb_prdata,
                     apb_pslverr, waits - 1);
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // Hold the core reset for its minimum, then see disp_ready rise
    initial begin
        int cycles;
        $display("reset: rst_n low for %0d clk cycles, presetn low for %0d pclk cycles, from an unknown state",
                 CORE_RESET_CYCLES, APB_RESET_CYCLES);
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        core_acted = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset: %0t ps: rst_n released", $time);
        cycles = 0;
        while (disp_ready !== 1'b1 && cycles <= READY_CYCLES) begin
            @(posedge clk);
            cycles++;
        end
        judge(disp_ready === 1'b1);
        if (disp_ready === 1'b1) begin
            $display("reset: disp_ready rose %0d clk cycles after rst_n", cycles);
        end else begin
            $display("reset: disp_ready is %b %0d clk cycles after rst_n, above the limit of %0d", disp_ready, cycles,
                     READY_CYCLES);
        end
    end

    // Hold the APB reset for its minimum, then read the registers
    initial begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        apb_acted = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        $display("reset: %0t ps: presetn released", $time);
        apb_read(12'h000);
        apb_read(12'h004);
        repeat (8) @(posedge pclk);
        apb_read(12'h004);
        apb_read(12'h008);
        apb_read(12'h00c);
        apb_read(12'h010);
        apb_read(12'h014);
        repeat (4) @(posedge pclk);

        // Report each output
        $display("reset: %-12s %-10s %-10s %s", "output", "in reset", "at end", "unknown samples after reset acted");
        for (int index = 0; index < OUTPUTS; index++) begin
            judge(unknown[index] == 0 && samples[index] != 0);
            $display("reset: %-12s %-10s %-10s %0d of %0d: %s", names[index], bits_text(in_reset[index], widths[index]),
                     bits_text(last[index], widths[index]), unknown[index], samples[index],
                     (unknown[index] == 0 && samples[index] != 0) ? "pass" : "FAIL");
        end
        judge(read_unknown == 0 && read_samples != 0);
        $display("reset: %-12s %-21s %0d of %0d: %s", "apb_prdata", "with psel and pready", read_unknown, read_samples,
                 (read_unknown == 0 && read_samples != 0) ? "pass" : "FAIL");
        $display("reset: %0d passed, %0d failed", checks - failures, failures);
        if (failures != 0) $error("reset: %0d failures", failures);
        $finish;
    end

    // Keep the values seen at the end of each reset
    always @(posedge rst_n) begin
        in_reset[0] = {7'd0, disp_ready};
        in_reset[1] = iss_valid;
        in_reset[2] = iss_replay;
        in_reset[3] = iss_spec;
        in_reset[4] = rel_valid;
    end

    always @(posedge presetn) begin
        in_reset[5] = {7'd0, apb_pready};
        in_reset[6] = {7'd0, apb_pslverr};
    end

endmodule
