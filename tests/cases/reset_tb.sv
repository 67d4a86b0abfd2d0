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

    // Tile signals
    // Every tile output is watched except scan_out, which a stitched netlist
    // drives from a scan flop that is never reset, and free_slot lane 1, which
    // is read from a shadow entry that is never reset and means nothing while
    // free_valid[1] is low. The RTL view also watches every register that the
    // tile RTL resets, because an X in one that feeds no output
    // (bypass_valid_q) is masked at the outputs.
    localparam int TILES = 8;
    localparam int TILE_CYCLES = 128;
    int          tile_cycle = 0;
    string       tile_names [$];
    int          tile_unknown [string];
    int          tile_samples [string];
    int          tile_first_cycle [string];
    logic [TILES-1:0] tile_unknown_tiles [string];
    logic [TILES-1:0] tile_reset_start;
    int          tile_reset_fell [TILES] = '{default: -1};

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

    // Sample one tile signal and report its first unknown value in any tile
    task automatic observe_tile(int tile, string name, logic [255:0] value, int width);
        if (!tile_samples.exists(name)) begin
            tile_names.push_back(name);
            tile_unknown[name] = 0;
            tile_samples[name] = 0;
            tile_unknown_tiles[name] = '0;
        end
        tile_samples[name]++;
        if ($isunknown(value)) begin
            if (tile_unknown[name] == 0) begin
                tile_first_cycle[name] = tile_cycle;
                $display("reset: %0t ps: u_tile%0d.%s is %s, %0d clk cycles after rst_n", $time, tile, name,
                         bits_text(value, width), tile_cycle);
            end
            tile_unknown[name]++;
            tile_unknown_tiles[name][tile] = 1'b1;
        end
    endtask

    `define TILE_WATCH(tile, t, name) observe_tile(tile, `"name`", t.name, $bits(t.name));

    // List the outputs of one tile
    `define TILE_OUTPUTS(tile, t) \
        `TILE_WATCH(tile, t, rst) \
        `TILE_WATCH(tile, t, iss_valid) \
        `TILE_WATCH(tile, t, iss_replay) \
        `TILE_WATCH(tile, t, iss_spec) \
        `TILE_WATCH(tile, t, iss_load) \
        `TILE_WATCH(tile, t, iss_bin) \
        `TILE_WATCH(tile, t, iss_src_valid) \
        `TILE_WATCH(tile, t, iss_src_tag) \
        `TILE_WATCH(tile, t, iss_dst_valid) \
        `TILE_WATCH(tile, t, iss_dst_tag) \
        `TILE_WATCH(tile, t, iss_slot) \
        `TILE_WATCH(tile, t, wake_out_valid) \
        `TILE_WATCH(tile, t, wake_out_tag) \
        `TILE_WATCH(tile, t, wake_out_mask) \
        `TILE_WATCH(tile, t, wake_out_own) \
        `TILE_WATCH(tile, t, free_valid) \
        `TILE_WATCH(tile, t, free_slot[5:0]) \
        `TILE_WATCH(tile, t, credit_valid) \
        `TILE_WATCH(tile, t, idle)

    // List the reset registers of one tile
    // Synthesis renames registers, so the netlist view is held to the outputs.
`ifdef RESET_VIEW_RTL
    `define TILE_REGISTERS(tile, t) \
        `TILE_WATCH(tile, t, in_valid_q) \
        `TILE_WATCH(tile, t, clr_valid_q) \
        `TILE_WATCH(tile, t, wake_valid_q) \
        `TILE_WATCH(tile, t, miss_valid_q) \
        `TILE_WATCH(tile, t, fill_valid_q) \
        `TILE_WATCH(tile, t, epoch_cycle_q) \
        `TILE_WATCH(tile, t, epoch_parity_q) \
        `TILE_WATCH(tile, t, miss_bins_1) \
        `TILE_WATCH(tile, t, miss_bins_2) \
        `TILE_WATCH(tile, t, miss_bins_3) \
        `TILE_WATCH(tile, t, age_q) \
        `TILE_WATCH(tile, t, write_valid_q) \
        `TILE_WATCH(tile, t, issue_valid_q) \
        `TILE_WATCH(tile, t, issue_replay_q) \
        `TILE_WATCH(tile, t, issue_spec_q) \
        `TILE_WATCH(tile, t, bypass_valid_q) \
        `TILE_WATCH(tile, t, wake_valid_out_q) \
        `TILE_WATCH(tile, t, free_issue_q) \
        `TILE_WATCH(tile, t, wake_mask_out_q) \
        `TILE_WATCH(tile, t, wake_own_out_q) \
        `TILE_WATCH(tile, t, credit_q) \
        `TILE_WATCH(tile, t, owed_q) \
        `TILE_WATCH(tile, t, idle_q) \
        `TILE_WATCH(tile, t, g_window[0].u_window.read_q) \
        `TILE_WATCH(tile, t, g_window[0].u_window.write_q) \
        `TILE_WATCH(tile, t, g_window[0].u_window.count_q) \
        `TILE_WATCH(tile, t, g_window[0].u_window.head_valid) \
        `TILE_WATCH(tile, t, g_window[1].u_window.read_q) \
        `TILE_WATCH(tile, t, g_window[1].u_window.write_q) \
        `TILE_WATCH(tile, t, g_window[1].u_window.count_q) \
        `TILE_WATCH(tile, t, g_window[1].u_window.head_valid) \
        `TILE_WATCH(tile, t, g_window[2].u_window.read_q) \
        `TILE_WATCH(tile, t, g_window[2].u_window.write_q) \
        `TILE_WATCH(tile, t, g_window[2].u_window.count_q) \
        `TILE_WATCH(tile, t, g_window[2].u_window.head_valid) \
        `TILE_WATCH(tile, t, g_window[3].u_window.read_q) \
        `TILE_WATCH(tile, t, g_window[3].u_window.write_q) \
        `TILE_WATCH(tile, t, g_window[3].u_window.count_q) \
        `TILE_WATCH(tile, t, g_window[3].u_window.head_valid) \
        `TILE_WATCH(tile, t, u_scoreboard.ready_q) \
        `TILE_WATCH(tile, t, u_scoreboard.own_q) \
        `TILE_WATCH(tile, t, u_scoreboard.bin_q[0]) \
        `TILE_WATCH(tile, t, u_scoreboard.bin_q[1]) \
        `TILE_WATCH(tile, t, u_scoreboard.bin_q[2]) \
        `TILE_WATCH(tile, t, u_scoreboard.bin_q[3]) \
        `TILE_WATCH(tile, t, u_shadow.valid_q) \
        `TILE_WATCH(tile, t, u_shadow.waiting_q) \
        `TILE_WATCH(tile, t, u_shadow.pending_q) \
        `TILE_WATCH(tile, t, u_shadow.release_valid) \
        `TILE_WATCH(tile, t, u_shadow.skip_q) \
        `TILE_WATCH(tile, t, u_shadow.replay_valid)
`else
    `define TILE_REGISTERS(tile, t)
`endif

    // Add the reset input, which must still be high at the release of rst_n
    `define TILE_ALL(tile, t) \
        `TILE_OUTPUTS(tile, t) \
        `TILE_REGISTERS(tile, t) \
        if (tile_cycle == 0) tile_reset_start[tile] = t.rst; \
        if (t.rst === 1'b0 && tile_reset_fell[tile] < 0) tile_reset_fell[tile] = tile_cycle;

    // Watch every tile from the release of rst_n for TILE_CYCLES cycles
    always @(negedge clk) begin
        if (core_acted && tile_cycle < TILE_CYCLES) begin
            `TILE_ALL(0, dut.u_tile0)
            `TILE_ALL(1, dut.u_tile1)
            `TILE_ALL(2, dut.u_tile2)
            `TILE_ALL(3, dut.u_tile3)
            `TILE_ALL(4, dut.u_tile4)
            `TILE_ALL(5, dut.u_tile5)
            `TILE_ALL(6, dut.u_tile6)
            `TILE_ALL(7, dut.u_tile7)
            tile_cycle++;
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

    function automatic string bits_text(logic [255:0] value, int width);
        string text = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--) text = {text, $sformatf("%b", value[bit_index])};
        return text;
    endfunction

    function automatic string tiles_text(logic [TILES-1:0] tiles);
        string text = "";
        for (int tile = 0; tile < TILES; tile++) begin
            if (tiles[tile]) text = {text, (text == "") ? "" : " ", $sformatf("%0d", tile)};
        end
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

        // Report the tile reset and each tile signal
        wait (tile_cycle == TILE_CYCLES);
        report_tile_reset();
        $display("reset: %0d signals of each of %0d tiles watched for %0d clk cycles from the release of rst_n",
                 tile_names.size(), TILES, TILE_CYCLES);
        $display("reset: %-41s %s", "tile signal", "unknown samples");
        foreach (tile_names[index]) report_tile_signal(tile_names[index]);
        $display("reset: %0d passed, %0d failed", checks - failures, failures);
        if (failures != 0) $error("reset: %0d failures", failures);
        $finish;
    end

    // Judge that every tile was in reset at the release of rst_n and left it in one cycle
    task automatic report_tile_reset();
        bit passed = tile_reset_start === '1;
        for (int tile = 0; tile < TILES; tile++) passed &= tile_reset_fell[tile] == tile_reset_fell[0];
        passed &= tile_reset_fell[0] > 0;
        judge(passed);
        if (passed) begin
            $display("reset: every tile reset fell %0d clk cycles after rst_n", tile_reset_fell[0]);
        end else begin
            $display("reset: tile rst at the release of rst_n %b (tile 7 first), fell after %p cycles (-1 never): FAIL",
                     tile_reset_start, tile_reset_fell);
        end
    endtask

    task automatic report_tile_signal(string name);
        bit passed = tile_unknown[name] == 0 && tile_samples[name] == TILES * TILE_CYCLES;
        judge(passed);
        if (tile_unknown[name] == 0) begin
            $display("reset: tile %-36s %0d of %0d: %s", name, tile_unknown[name], tile_samples[name],
                     passed ? "pass" : "FAIL");
        end else begin
            $display("reset: tile %-36s %0d of %0d, from cycle %0d in tiles %s: FAIL", name, tile_unknown[name],
                     tile_samples[name], tile_first_cycle[name], tiles_text(tile_unknown_tiles[name]));
        end
    endtask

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
