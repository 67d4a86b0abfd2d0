diff -ruN a/rtl/common/iq_apb_regs.v b/rtl/common/iq_apb_regs.v
--- a/rtl/common/iq_apb_regs.v
+++ b/rtl/common/iq_apb_regs.v
@@ -36,7 +36,7 @@
     localparam [11:0] ADDRESS_ERROR_STATUS  = 12'h010;
     localparam [11:0] ADDRESS_DISPATCH_THROTTLE = 12'h014;
 
-    localparam [31:0] ID_VALUE = 32'h1B0A_0001;
+    localparam [31:0] ID_VALUE = 32'h1B0A_0002;
 
     localparam [4:0] RELEASE_HOLD = 5'd31;
 
@@ -67,6 +67,7 @@
     reg [10:0] ack_data_q;
     reg        start_q;
     reg        error_valid_q;
+    reg        overflow_q;
     reg [2:0]  error_tile_q;
     reg [2:0]  error_lane_q;
     reg [3:0]  gap_q;
@@ -235,7 +236,7 @@
         case (command_select_q)
             SELECT_STATUS:       read_value = {6'd0, mbist_draining, mbist_fail, mbist_done, mbist_busy, 1'b0};
             SELECT_MBIST_RESULT: read_value = {3'd0, mbist_result};
-            SELECT_ERROR_STATUS: read_value = {error_lane_q, 1'b0, error_tile_q, 3'd0, error_valid_q};
+            SELECT_ERROR_STATUS: read_value = {error_lane_q, 1'b0, error_tile_q, 2'd0, overflow_q, error_valid_q};
             SELECT_DISPATCH_THROTTLE: read_value = {7'd0, gap_q};
             default:             read_value = 11'd0;
         endcase
@@ -292,6 +293,18 @@
         end
     end
 
+    // Record that a further load error came while the first was held
+    // A clear in the same cycle wins, since the error then becomes the new first error.
+    always @(posedge clk) begin
+        if (core_reset) begin
+            overflow_q <= 1'b0;
+        end else if (clear_command) begin
+            overflow_q <= 1'b0;
+        end else if (load_error && error_valid_q) begin
+            overflow_q <= 1'b1;
+        end
+    end
+
     // Hold the dispatch throttle gap
     // command_bit_q is bit 0 of the written data whenever the strobe of byte 0 is set.
     always @(posedge clk) begin
diff -ruN a/tb/baroque_iq_tb.sv b/tb/baroque_iq_tb.sv
--- a/tb/baroque_iq_tb.sv
+++ b/tb/baroque_iq_tb.sv
@@ -170,7 +170,7 @@
   localparam bit [11:0] ADDR_MBIST_RESULT = 12'h00C;
   localparam bit [11:0] ADDR_ERROR_STATUS = 12'h010;
   localparam bit [11:0] ADDR_DISPATCH_THROTTLE = 12'h014;
-  localparam bit [31:0] ID_VALUE = 32'h1B0A_0001;
+  localparam bit [31:0] ID_VALUE = 32'h1B0A_0002;
 
   // Clocks and resets
   real period_ns = 1.25;
@@ -304,6 +304,9 @@
   int ready_fall_cycle = NEVER_CYCLE;
   int ready_rise_cycle = NEVER_CYCLE;
   int accept_cycle = NEVER_CYCLE;
+  int core_rise_cycle = NEVER_CYCLE;
+  int apb_rise_cycle = NEVER_CYCLE;
+  bit apb_reset_seen = 1;
 
   // Bench failures outside the model
   function automatic void fail(string text);
@@ -491,8 +494,11 @@
       end
       group_accepted = 0;
     end else if (reset_acted) begin
+      if (reset_low_cycles != 0)
+        core_rise_cycle = cycle;
       reset_low_cycles = 0;
       model.begin_cycle(cycle);
+      model.error_cycle();
 
       if ($isunknown(disp_ready) || $isunknown(iss_valid) || $isunknown(rel_valid))
         fail($sformatf("unknown control output: disp_ready %b iss_valid %b rel_valid %b", disp_ready, iss_valid, rel_valid));
@@ -577,6 +583,15 @@
       end
     end
 
+    // Kept here rather than in a process of its own, since another static process would move
+    // the $urandom streams that the MBIST race figures were taken with
+    if (presetn !== 1'b1)
+      apb_reset_seen = 1;
+    else if (apb_reset_seen) begin
+      apb_reset_seen = 0;
+      apb_rise_cycle = cycle;
+    end
+
     if (cycle > max_cycles) begin
       fail($sformatf("watchdog: %0d cycles", cycle));
       finish_run();
@@ -692,6 +707,7 @@
 
   // One random op on the next lane
   bit [7:0] avoid_tiles = '0;
+  int bad_load_percent = 0;
 
   task automatic random_op(input int load_percent, input int dep_percent, input int window, output int serial);
     int tile = $urandom_range(7);
@@ -702,6 +718,8 @@
       tile = $urandom_range(7);
       load = (tile == 3 || tile == 7) && ($urandom_range(99) < load_percent);
     end
+    if (bad_load_percent != 0 && tile != 3 && tile != 7)
+      load = ($urandom_range(99) < bad_load_percent);
     for (int j = 0; j < 3; j++) begin
       int roll = $urandom_range(99);
       if (roll < dep_percent)
@@ -825,10 +843,57 @@
   // APB master
   int apb_timeouts = 0;
   int apb_waits = 0;
+  int apb_enable_cycle = NEVER_CYCLE;
+  int apb_request_cycle = NEVER_CYCLE;
+  event apb_enabled;
+
+  // ERROR_STATUS against the model. With the handshake idle, a core register access raises its
+  // request at the first pclk edge of its access phase, and the core samples the read or applies
+  // the clear at the third clk edge after it: two synchroniser flops, then the acknowledge. Away
+  // from resets and with the usual wait states the access is placed on that edge alone. Otherwise
+  // any edge up to its end may have served it, and the test must keep offences out of that span.
+  localparam int SERVE_EDGE = 2;
+  localparam int SERVE_WAITS = 5;
+  localparam int SETTLE_CYCLES = 40;
+
+  function automatic void check_error_status(bit write, bit [31:0] wdata, bit [3:0] strb, bit [31:0] rdata,
+                                             bit error, int waited, int resets);
+    bit exact;
+    int low;
+    int high;
+    bit [10:0] value;
+    string what;
+
+    if (error) begin
+      if (!write && rdata != 32'h0)
+        fail($sformatf("ERROR_STATUS read ended with PSLVERR and PRDATA %08h", rdata));
+      return;
+    end
+    if (resets != model.error_resets) begin
+      fail("ERROR_STATUS access completed across a core reset, which the model cannot place");
+      return;
+    end
+    if (write && !(wdata[0] && strb[0]))
+      return;
+
+    exact = rst_n === 1'b1 && presetn === 1'b1 && waited == SERVE_WAITS
+         && apb_request_cycle >= core_rise_cycle + SETTLE_CYCLES && apb_request_cycle >= apb_rise_cycle + SETTLE_CYCLES;
+    low = apb_request_cycle + SERVE_EDGE;
+    high = exact ? low : cycle - 1;
+    what = (low == high) ? $sformatf("at edge %0d", low) : $sformatf("between edges %0d and %0d", low, high);
+    if (write) begin
+      if (!model.error_clear(low, high))
+        fail($sformatf("ERROR_STATUS clear served %s, where an offence makes its outcome open", what));
+    end else if (!model.error_read(low, high, value))
+      fail($sformatf("ERROR_STATUS read served %s, where the value changes, read %08h", what, rdata));
+    else if (rdata != 32'(value))
+      fail($sformatf("ERROR_STATUS read served %s gave %08h, the model holds %08h", what, rdata, 32'(value)));
+  endfunction
 
   task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                             output bit [31:0] rdata, output bit error);
     int waited = 0;
+    int resets = model.error_resets;
     @(posedge pclk);
     if (write && addr == ADDR_DISPATCH_THROTTLE)
       model.throttle_write_begin(wdata, strb);
@@ -841,9 +906,13 @@
     apb_pprot <= 3'($urandom_range(7));
     @(posedge pclk);
     apb_penable <= 1'b1;
+    apb_enable_cycle = cycle;
+    -> apb_enabled;
     do begin
       @(posedge pclk);
       waited++;
+      if (waited == 1)
+        apb_request_cycle = cycle;
     end while (apb_pready !== 1'b1 && waited < 200);
     if (waited >= 200) begin
       apb_timeouts++;
@@ -856,6 +925,8 @@
     apb_waits = waited;
     if (write && addr == ADDR_DISPATCH_THROTTLE)
       model.throttle_write_end(error || waited >= 200);
+    if (addr == ADDR_ERROR_STATUS && waited < 200)
+      check_error_status(write, wdata, strb, rdata, error, waited, resets);
     apb_psel <= 1'b0;
     apb_penable <= 1'b0;
   endtask
@@ -2467,10 +2538,18 @@
     bit error;
     random_miss_percent = 25;
     random_fill_max = 30;
+    model.allow_bad_load = 1;
+    bad_load_percent = 2;
     fork
       random_traffic(700, 60, 30, 40);
     join_none
-    repeat (200) @(cycle_done);
+    repeat (150) @(cycle_done);
+    apb_read(ADDR_ERROR_STATUS, data, error);
+    stop_offenders();
+    apb_read(ADDR_ERROR_STATUS, data, error);
+    if (error || data[1:0] != 2'b11)
+      fail($sformatf("reset_core: offending loads in the traffic left ERROR_STATUS at %08h, PSLVERR %0d, without OVERFLOW",
+                     data, error));
 
     $display("[%0d] reset_core: rst_n low", cycle);
     #(period_ns * 0.4);
@@ -2492,8 +2571,13 @@
     apb_expect_read("STATUS after core reset", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
     apb_expect_read("MBIST_RESULT after core reset", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
     apb_expect_read("DISPATCH_THROTTLE after core reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_read("OVERFLOW cleared by a core reset in traffic", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     wait (!traffic_busy);
     drain(800);
+    for (int early = 1; early >= 0; early--)
+      for (int access = FIRST_ID; access <= FIRST_CLEAR; access++)
+        seq_error_core_reset(access, early != 0);
+    model.allow_bad_load = 0;
     seq_reset_stale_request();
     throttle_core_reset(7, 1'b0, 1'b1);
     throttle_core_reset(12, 1'b1, 1'b1);
@@ -2501,6 +2585,118 @@
     throttle_core_reset(9, 1'b1, 1'b0);
   endtask
 
+  // Core reset with OVERFLOW set, then one access in the first pclk cycle after rst_n rises. With
+  // early set rst_n rises one clk cycle before a pclk edge, so a core register access lands while
+  // CORE_RESET still reads 1 and must end with PSLVERR and no effect. Otherwise it crosses and
+  // the core serves it once it has settled. Before a clear is served, two offenders taken after
+  // the reset set OVERFLOW again, so that the clear shows whether it took effect.
+  localparam int FIRST_ID = 0;
+  localparam int FIRST_READ = 1;
+  localparam int FIRST_CLEAR = 2;
+
+  task automatic seq_error_core_reset(input int access, input bit early);
+    bit [31:0] data;
+    bit error;
+    bit [31:0] status;
+    bit status_error;
+    bit [31:0] expected;
+    int at_once;
+    int waits;
+    int polls = 0;
+    int offender_take = NEVER_CYCLE;
+    bit offenders_done = 0;
+    string what = access == FIRST_ID ? "ID read" : access == FIRST_READ ? "ERROR_STATUS read" : "ERROR_STATUS clear";
+
+    $display("[%0d] sequence core reset with OVERFLOW set, %s in the first pclk cycle after it, rst_n %s", cycle, what,
+             early ? string'("just before a pclk edge") : string'("just after a pclk edge"));
+    idle(4);
+    send_offender(0, 1);
+    send_offender(2, 3);
+    idle(12);
+    apb_expect_read("OVERFLOW before a core reset", ADDR_ERROR_STATUS, error_word(0, 1, 1), 32'hFFFF_FFFF, 1'b0);
+
+    // Core register accesses in the reset only before the ID pulses, so that no request made in
+    // the reset is still waiting when the access after it begins
+    #(period_ns * 0.4);
+    rst_n = 1'b0;
+    repeat (4) @(posedge pclk);
+    apb_expect_read("ID in core reset", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
+    at_once = apb_waits;
+    if (access == FIRST_ID) begin
+      apb_expect_read("ERROR_STATUS in core reset", ADDR_ERROR_STATUS, 32'h0, 32'h0, 1'b1);
+      apb_expect_write("ERROR_STATUS clear in core reset", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b1);
+      if (apb_waits != at_once)
+        fail($sformatf("ERROR_STATUS in core reset: the clear waited %0d pclk cycles, an ID read %0d", apb_waits, at_once));
+    end
+
+    if (early) begin
+      @(negedge pclk);
+      #(5.0 - period_ns);
+    end else
+      @(posedge pclk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    if (access == FIRST_CLEAR)
+      fork
+        begin
+          send_offender(4, 0);
+          send_offender(6, 5);
+          offender_take = accept_cycle;
+          offenders_done = 1;
+        end
+      join_none
+    else
+      offenders_done = 1;
+
+    case (access)
+      FIRST_ID:   apb_read(ADDR_ID, data, error);
+      FIRST_READ: apb_read(ADDR_ERROR_STATUS, data, error);
+      default:    apb_write(ADDR_ERROR_STATUS, 32'h1, 4'h1, error);
+    endcase
+    waits = apb_waits;
+    apb_read(ADDR_STATUS, status, status_error);
+    $display("[%0d] core reset: %s waited %0d pclk cycles (%0d in reset), PSLVERR %0d, data %08h, STATUS then %08h", cycle,
+             what, waits, at_once, error, data, status);
+
+    // The path taken decides the outcome
+    if (access == FIRST_ID) begin
+      if (error || data != ID_VALUE)
+        fail($sformatf("ID read in the first pclk cycle after a core reset gave %08h, PSLVERR %0d", data, error));
+    end else begin
+      if (waits == at_once && !error)
+        fail($sformatf("core reset: %s answered by the APB side, as while CORE_RESET reads 1, without PSLVERR", what));
+      else if (waits != at_once && error)
+        fail($sformatf("core reset: %s crossed to the core after CORE_RESET cleared and ended with PSLVERR", what));
+      if (status[0] && !error)
+        fail($sformatf("core reset: %s served, though STATUS read after it still showed CORE_RESET", what));
+      if (early != error)
+        fail($sformatf("core reset: %s lost its timing, PSLVERR %0d with rst_n rising %s a pclk edge", what, error,
+                       early ? string'("just before") : string'("just after")));
+      if (access == FIRST_READ && data != 32'h0)
+        fail($sformatf("ERROR_STATUS read in the first pclk cycle after a core reset gave %08h with PSLVERR %0d", data, error));
+    end
+
+    // ERROR_STATUS once the core has settled
+    while (status[0] && polls < 20) begin
+      apb_read(ADDR_STATUS, status, status_error);
+      polls++;
+    end
+    wait (offenders_done);
+    idle(12);
+    expected = 32'h0;
+    if (access == FIRST_CLEAR) begin
+      if (offender_take + 1 >= apb_request_cycle + SERVE_EDGE)
+        fail($sformatf("core reset: offenders after it lost their timing, the last recorded at edge %0d, the clear's request at %0d",
+                       offender_take + 1, apb_request_cycle));
+      if (error)
+        expected = error_word(4, 0, 1);
+    end
+    apb_expect_read($sformatf("ERROR_STATUS after a core reset with the %s in its first pclk cycle", what), ADDR_ERROR_STATUS,
+                    expected, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
+    drain(200);
+  endtask
+
   // A core-side read whose request rises just after the core enters reset stays unanswered by the
   // core, so the APB side ends it with PSLVERR and leaves the request up. The core answers that
   // stale request with an error once it leaves reset. A read made just after the reset must wait
@@ -2552,16 +2748,52 @@
   localparam int AIM_OLD = 1;
   localparam int AIM_WRITTEN = 2;
 
+  // APB reset with OVERFLOW set, then an ERROR_STATUS read or clear in its first pclk cycle
+  task automatic seq_error_apb_reset(input bit clear);
+    string what = clear ? "clear" : "read";
+
+    $display("[%0d] sequence APB reset with OVERFLOW set, ERROR_STATUS %s in the first pclk cycle after it", cycle, what);
+    idle(4);
+    send_offender(1, 4);
+    send_offender(5, 6);
+    idle(12);
+    apb_expect_read("OVERFLOW before an APB reset", ADDR_ERROR_STATUS, error_word(1, 4, 1), 32'hFFFF_FFFF, 1'b0);
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (5) @(posedge pclk);
+    @(negedge pclk);
+    presetn = 1'b1;
+    if (clear) begin
+      apb_expect_write("ERROR_STATUS clear in the first pclk cycle after an APB reset", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
+      apb_expect_read("ERROR_STATUS after a clear in the first pclk cycle after an APB reset", ADDR_ERROR_STATUS, 32'h0,
+                      32'hFFFF_FFFF, 1'b0);
+    end else begin
+      apb_expect_read("OVERFLOW kept through an APB reset, read in its first pclk cycle", ADDR_ERROR_STATUS,
+                      error_word(1, 4, 1), 32'hFFFF_FFFF, 1'b0);
+      apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
+    end
+    $display("[%0d] APB reset: ERROR_STATUS %s after it waited %0d pclk cycles", cycle, what, apb_waits);
+    drain(200);
+  endtask
+
   // APB reset alone, in mid-traffic
   task automatic test_reset_apb();
     bit [31:0] data;
     bit error;
+    bit [31:0] kept;
+    model.allow_bad_load = 1;
+    bad_load_percent = 2;
     fork
       random_traffic(900, 60, 30, 40);
     join_none
     random_miss_percent = 20;
     repeat (100) @(cycle_done);
     apb_expect_read("ID", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
+    stop_offenders();
+    apb_read(ADDR_ERROR_STATUS, kept, error);
+    if (error || kept[1:0] != 2'b11)
+      fail($sformatf("reset_apb: offending loads in the traffic left ERROR_STATUS at %08h, PSLVERR %0d, without OVERFLOW",
+                     kept, error));
 
     // Reset the APB domain in the middle of a core-side access
     $display("[%0d] reset_apb: presetn low during a core-side access", cycle);
@@ -2588,10 +2820,14 @@
     apb_expect_read("MBIST_RESULT after APB reset", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
     apb_expect_read("STATUS after APB reset", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
     apb_expect_read("DISPATCH_THROTTLE after APB reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_read("OVERFLOW kept through an APB reset in traffic", ADDR_ERROR_STATUS, kept, 32'hFFFF_FFFF, 1'b0);
     apb_expect_write("ERROR_STATUS clear after APB reset", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
-    apb_expect_read("ERROR_STATUS after APB reset", ADDR_ERROR_STATUS, 32'h0, 32'h7F1, 1'b0);
+    apb_expect_read("ERROR_STATUS after APB reset", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     wait (!traffic_busy);
     drain(800);
+    seq_error_apb_reset(1'b0);
+    seq_error_apb_reset(1'b1);
+    model.allow_bad_load = 0;
     throttle_apb_reset(5, 2);
     throttle_apb_abandon(0, AIM_OLD);
     throttle_apb_abandon(1, AIM_WRITTEN);
@@ -2692,6 +2928,102 @@
       throttle_mbist(mbist_offsets[n]);
   endtask
 
+  // Offending loads
+  function automatic bit [31:0] error_word(int tile, int lane, bit overflow);
+    return {21'd0, 3'(lane), 1'b0, 3'(tile), 2'b00, overflow, 1'b1};
+  endfunction
+
+  task automatic send_offender(input int tile, input int lane);
+    int serial;
+    int dst;
+    repeat (lane) skip_lane();
+    add_op(tile, 1'b1, const_tag(lane), -1, -1, 1, serial, dst);
+    send_group();
+  endtask
+
+  // Stop offending loads in the traffic. The group already staged may still hold one, so two
+  // more groups are let through before ERROR_STATUS is taken as settled.
+  task automatic stop_offenders();
+    int last = accept_cycle;
+    int taken = 0;
+    bad_load_percent = 0;
+    while (taken < 2 && traffic_busy) begin
+      @(cycle_done);
+      if (accept_cycle != last) begin
+        taken++;
+        last = accept_cycle;
+      end
+    end
+    repeat (2) @(cycle_done);
+  endtask
+
+  // A second offender recorded up to two clk edges before or after the edge that serves an
+  // ERROR_STATUS read or clear, with LOAD_TILE already set by a first one. Its group is taken one
+  // edge before it is recorded, and the request rises one pclk period after the access phase
+  // begins.
+  task automatic seq_error_race();
+    int offsets [5] = '{-2, -1, 0, 1, 2};
+    int per_pclk = int'(10.0 / period_ns);
+    int serial;
+    int dst;
+    int target;
+    int served;
+    bit [31:0] data;
+    bit [31:0] expected;
+    bit error;
+    string what;
+
+    for (int pass = 0; pass < 2; pass++)
+      foreach (offsets[n]) begin
+        bit clear = (pass == 1);
+        string kind = clear ? "clear" : "read";
+        if (offsets[n] == 0)
+          what = $sformatf("ERROR_STATUS %s with a second offender at its edge", kind);
+        else
+          what = $sformatf("ERROR_STATUS %s with a second offender %0d edge%s %s it", kind,
+                           offsets[n] < 0 ? -offsets[n] : offsets[n], (offsets[n] == 1 || offsets[n] == -1) ? "" : "s",
+                           offsets[n] < 0 ? "before" : "after");
+        $display("[%0d] sequence %s", cycle, what);
+        send_offender(1, 0);
+        idle(12);
+        apb_expect_read("ERROR_STATUS with a first offender", ADDR_ERROR_STATUS, error_word(1, 0, 0), 32'hFFFF_FFFF, 1'b0);
+
+        fork
+          if (clear)
+            apb_write(ADDR_ERROR_STATUS, 32'h1, 4'h1, error);
+          else
+            apb_read(ADDR_ERROR_STATUS, data, error);
+          begin
+            @(apb_enabled);
+            target = apb_enable_cycle + per_pclk + SERVE_EDGE - 1 + offsets[n];
+            skip_lane();
+            skip_lane();
+            add_op(5, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
+            send_at(what, target);
+          end
+        join
+        served = apb_request_cycle + SERVE_EDGE;
+        if (accept_cycle + 1 - served != offsets[n])
+          fail($sformatf("%s lost its timing: offender recorded at edge %0d, access served at %0d", what,
+                         accept_cycle + 1, served));
+        if (error)
+          fail($sformatf("%s ended with PSLVERR", what));
+
+        // A clear with the offender at its own edge keeps it as the new first error
+        if (clear)
+          expected = (offsets[n] < 0) ? 32'h0 : error_word(5, 2, 0);
+        else begin
+          expected = error_word(1, 0, offsets[n] < 0);
+          if (data != expected)
+            fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
+          expected = error_word(1, 0, 1);
+        end
+        idle(12);
+        apb_expect_read({what, ", read after it"}, ADDR_ERROR_STATUS, expected, 32'hFFFF_FFFF, 1'b0);
+        apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
+      end
+  endtask
+
   // Registers, errors and the load protocol error
   task automatic test_apb();
     bit [11:0] unmapped [6] = '{12'h024, 12'h018, 12'h01C, 12'h100, 12'h7FC, 12'hFFC};
@@ -2713,7 +3045,7 @@
       fail("disp_ready fell after a START write with its byte masked");
     apb_expect_read("MBIST_RESULT", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
     apb_expect_write("MBIST_RESULT is read-only", ADDR_MBIST_RESULT, 32'hFF, 4'hF, 1'b1);
-    apb_expect_read("ERROR_STATUS", ADDR_ERROR_STATUS, 32'h0, 32'h7F1, 1'b0);
+    apb_expect_read("ERROR_STATUS", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     apb_expect_read("DISPATCH_THROTTLE", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
     apb_expect_write("DISPATCH_THROTTLE all ones", ADDR_DISPATCH_THROTTLE, 32'hFFFF_FFF9, 4'hF, 1'b0);
     apb_expect_read("DISPATCH_THROTTLE reads GAP alone", ADDR_DISPATCH_THROTTLE, 32'h9, 32'hFFFF_FFFF, 1'b0);
@@ -2735,7 +3067,7 @@
     add_op(3, 1'b1, const_tag(1), -1, -1, 1, serial, dst);
     send_group();
     idle(20);
-    apb_expect_read("ERROR_STATUS after a load to tile 0 lane 2", ADDR_ERROR_STATUS, 32'h0000_0201, 32'h7F1, 1'b0);
+    apb_expect_read("ERROR_STATUS after a load to tile 0 lane 2", ADDR_ERROR_STATUS, 32'h0000_0201, 32'hFFFF_FFFF, 1'b0);
     skip_lane();
     skip_lane();
     skip_lane();
@@ -2745,15 +3077,17 @@
     add_op(5, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
     send_group();
     idle(20);
-    apb_expect_read("ERROR_STATUS keeps the first offender", ADDR_ERROR_STATUS, 32'h0000_0201, 32'h7F1, 1'b0);
+    apb_expect_read("OVERFLOW set by a second offender, TILE and LANE of the first kept", ADDR_ERROR_STATUS, 32'h0000_0203,
+                    32'hFFFF_FFFF, 1'b0);
     apb_expect_write("DISPATCH_THROTTLE beside ERROR_STATUS", ADDR_DISPATCH_THROTTLE, 32'h1, 4'hF, 1'b0);
-    apb_expect_read("ERROR_STATUS after a GAP write", ADDR_ERROR_STATUS, 32'h0000_0201, 32'h7F1, 1'b0);
+    apb_expect_read("ERROR_STATUS after a GAP write", ADDR_ERROR_STATUS, 32'h0000_0203, 32'hFFFF_FFFF, 1'b0);
     apb_expect_write("GAP zero", ADDR_DISPATCH_THROTTLE, 32'h0, 4'hF, 1'b0);
     apb_expect_write("ERROR_STATUS clear with byte 0 masked", ADDR_ERROR_STATUS, 32'h1, 4'hE, 1'b0);
     apb_expect_write("ERROR_STATUS write zero", ADDR_ERROR_STATUS, 32'h0, 4'hF, 1'b0);
-    apb_expect_read("ERROR_STATUS not cleared", ADDR_ERROR_STATUS, 32'h0000_0201, 32'h7F1, 1'b0);
+    apb_expect_write("ERROR_STATUS write of OVERFLOW alone", ADDR_ERROR_STATUS, 32'h2, 4'hF, 1'b0);
+    apb_expect_read("ERROR_STATUS and OVERFLOW not cleared", ADDR_ERROR_STATUS, 32'h0000_0203, 32'hFFFF_FFFF, 1'b0);
     apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
-    apb_expect_read("ERROR_STATUS cleared", ADDR_ERROR_STATUS, 32'h0, 32'h7F1, 1'b0);
+    apb_expect_read("clear alone clears OVERFLOW, LOAD_TILE, TILE and LANE", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     add_op(3, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
     add_op(4, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
     add_op(7, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
@@ -2762,24 +3096,68 @@
     add_op(6, 1'b1, const_tag(2), -1, -1, 1, serial, dst);
     send_group();
     idle(20);
-    apb_expect_read("ERROR_STATUS records the oldest lane", ADDR_ERROR_STATUS, 32'h0000_0141, 32'h7F1, 1'b0);
+    apb_expect_read("ERROR_STATUS records the oldest lane, one group sets no OVERFLOW", ADDR_ERROR_STATUS, 32'h0000_0141,
+                    32'hFFFF_FFFF, 1'b0);
     apb_expect_write("ERROR_STATUS clear", ADDR_ERROR_STATUS, 32'h1, 4'hF, 1'b0);
     add_op(3, 1'b1, const_tag(3), -1, -1, 1, serial, dst);
     add_op(7, 1'b1, const_tag(3), -1, -1, 1, serial, dst);
     send_group();
     idle(20);
-    apb_expect_read("ERROR_STATUS after legal loads", ADDR_ERROR_STATUS, 32'h0, 32'h7F1, 1'b0);
+    apb_expect_read("ERROR_STATUS after legal loads", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    seq_error_race();
     drain(200);
     model.allow_bad_load = 0;
     seq_throttle();
   endtask
 
+  // Read ERROR_STATUS, and clear it now and then, while offending loads arrive
+  task automatic error_poll();
+    bit [31:0] data;
+    bit error;
+    int accesses = 0;
+    int overflows = 0;
+    wait (traffic_busy);
+    while (traffic_busy) begin
+      repeat ($urandom_range(6)) @(posedge pclk);
+      if ($urandom_range(3) == 0)
+        apb_write(ADDR_ERROR_STATUS, {31'($urandom), 1'b1}, 4'($urandom_range(15)) | 4'h1, error);
+      else begin
+        apb_read(ADDR_ERROR_STATUS, data, error);
+        if (data[1])
+          overflows++;
+      end
+      if (error)
+        fail("ERROR_STATUS access in random traffic ended with PSLVERR");
+      accesses++;
+    end
+    $display("[%0d] random: %0d ERROR_STATUS accesses, %0d reads with OVERFLOW", cycle, accesses, overflows);
+    if (overflows == 0)
+      fail("random: no ERROR_STATUS read showed OVERFLOW, so the offending loads never overlapped");
+  endtask
+
+  bit poll_done;
+
   task automatic test_random();
+    bit [31:0] data;
+    bit error;
     random_miss_percent = 30;
     random_fill_max = 40;
+    model.allow_bad_load = 1;
+    bad_load_percent = 5;
     $display("[%0d] random: seed %0d", cycle, seed);
+
+    // Poll beside the traffic without a joined fork, which the sign-off build of the bench cannot compile
+    poll_done = 0;
+    fork
+      begin
+        error_poll();
+        poll_done = 1;
+      end
+    join_none
     random_traffic(2500, 70, 30, 40);
+    wait (poll_done);
     drain(2000);
+    apb_read(ADDR_ERROR_STATUS, data, error);
   endtask
 
   // SRAMs that the model makes faulty, from the plusargs it reads
@@ -3697,6 +4075,9 @@
     if (model.count_gap_low != 0)
       $display("throttle: %0d cycles held low by a gap, %0d gaps ended exactly, %0d groups placed a GAP write",
                model.count_gap_low, model.count_gap_exact, model.count_gap_placed);
+    if (model.count_error_reads + model.count_error_clears != 0)
+      $display("error status: %0d offences, %0d reads and %0d clears placed, %0d of them within one edge of a change",
+               model.count_offences, model.count_error_reads, model.count_error_clears, model.count_error_met);
     if (model.errors != 0)
       $display("BENCH FAIL %0d errors in %s", model.errors, test_name);
     else
diff -ruN a/tb/iq_reference.sv b/tb/iq_reference.sv
--- a/tb/iq_reference.sv
+++ b/tb/iq_reference.sv
@@ -22,6 +22,7 @@
   localparam int NONE = -1;
   localparam int NEVER = -1000000;
   localparam int OPEN = 1000000000;
+  localparam int ERROR_RING = 1024;
 
   class scoreboard;
 
@@ -125,6 +126,25 @@
     int count_gap_exact;
     int count_gap_placed;
 
+    // ERROR_STATUS. Offences are booked for the clk edge at which the core records them, one a
+    // group, and the value held before each edge is kept so that an access can be placed on the
+    // edge at which the core served it once the transfer has ended.
+    bit        error_load_tile;
+    bit        error_overflow;
+    bit [2:0]  error_tile;
+    bit [2:0]  error_lane;
+    int        offence_edge [ERROR_RING];
+    bit [2:0]  offence_tile [ERROR_RING];
+    bit [2:0]  offence_lane [ERROR_RING];
+    bit [10:0] error_before [ERROR_RING];
+    int        error_edge   [ERROR_RING];
+    int        error_first;
+    int        error_resets;
+    int        count_offences;
+    int        count_error_reads;
+    int        count_error_clears;
+    int        count_error_met;
+
     function new();
       errors = 0;
       quiet_errors = 0;
@@ -141,6 +161,11 @@
       count_gap_low = 0;
       count_gap_exact = 0;
       count_gap_placed = 0;
+      count_offences = 0;
+      count_error_reads = 0;
+      count_error_clears = 0;
+      count_error_met = 0;
+      error_resets = 0;
       gap_write = 0;
       op_count = 0;
       link_count = 0;
@@ -237,6 +262,7 @@
         end
       miss_count = 0;
       throttle_reset();
+      error_reset();
     endfunction
 
     // Throttle
@@ -374,6 +400,119 @@
       end
     endfunction
 
+    // Error status
+
+    // A core reset clears every field, and offences booked past it never reach the register
+    function void error_reset();
+      error_load_tile = 0;
+      error_overflow = 0;
+      error_tile = 0;
+      error_lane = 0;
+      for (int h = 0; h < ERROR_RING; h++) begin
+        offence_edge[h] = NEVER;
+        error_edge[h] = NEVER;
+      end
+      error_first = OPEN;
+      error_resets++;
+    endfunction
+
+    function bit [10:0] error_value();
+      return {error_lane, 1'b0, error_tile, 2'b00, error_overflow, error_load_tile};
+    endfunction
+
+    // A group taken at this cycle's edge reaches ERROR_STATUS through the dispatch input register,
+    // so the core records it one edge later. Lanes come in order, so the lowest lane is kept.
+    function void offence(int tile, int lane);
+      int edge_number = cycle + 1;
+      int h = edge_number % ERROR_RING;
+      if (offence_edge[h] == edge_number)
+        return;
+      offence_edge[h] = edge_number;
+      offence_tile[h] = tile[2:0];
+      offence_lane[h] = lane[2:0];
+      count_offences++;
+    endfunction
+
+    function bit offence_at(int edge_number);
+      return offence_edge[edge_number % ERROR_RING] == edge_number;
+    endfunction
+
+    // One clk edge: an offence with a clear becomes the new first error, one without a clear
+    // sets OVERFLOW when LOAD_TILE is already held
+    function void error_apply(int edge_number, bit clear);
+      int h = edge_number % ERROR_RING;
+      bit hit = offence_at(edge_number);
+      if (clear) begin
+        error_load_tile = hit;
+        error_overflow = 0;
+        error_tile = hit ? offence_tile[h] : 3'd0;
+        error_lane = hit ? offence_lane[h] : 3'd0;
+      end else if (hit) begin
+        if (error_load_tile)
+          error_overflow = 1;
+        else begin
+          error_load_tile = 1;
+          error_tile = offence_tile[h];
+          error_lane = offence_lane[h];
+        end
+      end
+    endfunction
+
+    // Each cycle out of reset, at its edge
+    function void error_cycle();
+      int h = cycle % ERROR_RING;
+      if (error_first == OPEN)
+        error_first = cycle;
+      error_before[h] = error_value();
+      error_edge[h] = cycle;
+      error_apply(cycle, 0);
+    endfunction
+
+    // Edges from low to high have passed since the last core reset and are still kept
+    function bit error_kept(int low, int high);
+      if (error_first == OPEN || low < error_first || high > cycle || low > high || cycle - low >= ERROR_RING)
+        return 0;
+      return error_edge[low % ERROR_RING] == low;
+    endfunction
+
+    // Value that a read served at any edge from low to high returns; 0 when the edges disagree
+    function bit error_read(int low, int high, output bit [10:0] value);
+      value = 0;
+      if (!error_kept(low, high))
+        return 0;
+      value = error_before[low % ERROR_RING];
+      for (int e = low + 1; e <= high; e++)
+        if (error_before[e % ERROR_RING] != value)
+          return 0;
+      count_error_reads++;
+      if (low == high && low > error_first && (error_before[(low - 1) % ERROR_RING] != value || offence_at(low)))
+        count_error_met++;
+      return 1;
+    endfunction
+
+    // A clear served at an edge from low to high, placed once the transfer has ended. The edges
+    // after it are replayed. A window that holds an offence has no single outcome, so it returns 0.
+    function bit error_clear(int low, int high);
+      int h = high % ERROR_RING;
+      if (!error_kept(low, high))
+        return 0;
+      if (low != high)
+        for (int e = low; e <= high; e++)
+          if (offence_at(e))
+            return 0;
+      if (offence_at(high - 1) || offence_at(high) || offence_at(high + 1))
+        count_error_met++;
+      {error_lane, error_tile, error_overflow, error_load_tile} =
+        {error_before[h][10:8], error_before[h][6:4], error_before[h][1:0]};
+      error_apply(high, 1);
+      for (int e = high + 1; e <= cycle; e++) begin
+        error_before[e % ERROR_RING] = error_value();
+        error_apply(e, 0);
+      end
+      count_error_clears++;
+      return 1;
+    endfunction
+
     function int max2(int a, int b);
       return (a > b) ? a : b;
     endfunction
@@ -483,6 +622,8 @@
 
       if (load && tile != 3 && tile != 7 && !allow_bad_load)
         fail($sformatf("load dispatched to tile %0d on lane %0d, only tiles 3 and 7 take loads", tile, lane));
+      if (load && tile != 3 && tile != 7)
+        offence(tile, lane);
       op_load[k] = load && (tile == 3 || tile == 7);
 
       // Check the reuse rule before the op takes its own references
