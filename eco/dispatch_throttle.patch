diff --git a/rtl/common/iq_apb_regs.v b/rtl/common/iq_apb_regs.v
index 2d125af..f432c3c 100644
--- a/rtl/common/iq_apb_regs.v
+++ b/rtl/common/iq_apb_regs.v
@@ -25,7 +25,8 @@ module iq_apb_regs (
     input         mbist_draining,
     input         load_error,
     input  [2:0]  load_error_tile,
-    input  [2:0]  load_error_lane
+    input  [2:0]  load_error_lane,
+    output [3:0]  dispatch_gap
 );
 
     localparam [11:0] ADDRESS_ID            = 12'h000;
@@ -33,23 +34,27 @@ module iq_apb_regs (
     localparam [11:0] ADDRESS_MBIST_CONTROL = 12'h008;
     localparam [11:0] ADDRESS_MBIST_RESULT  = 12'h00C;
     localparam [11:0] ADDRESS_ERROR_STATUS  = 12'h010;
+    localparam [11:0] ADDRESS_DISPATCH_THROTTLE = 12'h014;
 
     localparam [31:0] ID_VALUE = 32'h1B0A_0001;
 
     localparam [4:0] RELEASE_HOLD = 5'd31;
 
-    localparam [1:0] SELECT_STATUS        = 2'd0;
-    localparam [1:0] SELECT_MBIST_CONTROL = 2'd1;
-    localparam [1:0] SELECT_MBIST_RESULT  = 2'd2;
-    localparam [1:0] SELECT_ERROR_STATUS  = 2'd3;
+    localparam [2:0] SELECT_STATUS            = 3'd0;
+    localparam [2:0] SELECT_MBIST_CONTROL     = 3'd1;
+    localparam [2:0] SELECT_MBIST_RESULT      = 3'd2;
+    localparam [2:0] SELECT_ERROR_STATUS      = 3'd3;
+    localparam [2:0] SELECT_DISPATCH_THROTTLE = 3'd4;
 
     // APB domain state
     reg        request_q;
     reg        waiting_q;
     reg [1:0]  reset_wait_q;
-    reg [1:0]  command_select_q;
+    reg [2:0]  command_select_q;
     reg        command_write_q;
     reg        command_bit_q;
+    reg [2:0]  command_data_q;
+    reg        command_strobe_q;
     reg        pready_q;
     reg        pslverr_q;
     reg [31:0] prdata_q;
@@ -64,6 +69,7 @@ module iq_apb_regs (
     reg        error_valid_q;
     reg [2:0]  error_tile_q;
     reg [2:0]  error_lane_q;
+    reg [3:0]  gap_q;
 
     wire core_reset_seen;
     wire ack_seen;
@@ -104,13 +110,14 @@ module iq_apb_regs (
     wire hit_mbist_control = apb_paddr == ADDRESS_MBIST_CONTROL;
     wire hit_mbist_result  = apb_paddr == ADDRESS_MBIST_RESULT;
     wire hit_error_status  = apb_paddr == ADDRESS_ERROR_STATUS;
+    wire hit_dispatch_throttle = apb_paddr == ADDRESS_DISPATCH_THROTTLE;
 
     wire status_read  = hit_status && !apb_pwrite;
     wire control_read = hit_mbist_control && !apb_pwrite;
     wire core_access  = status_read || (hit_mbist_result && !apb_pwrite)
-                     || (hit_mbist_control && apb_pwrite) || hit_error_status;
+                     || (hit_mbist_control && apb_pwrite) || hit_error_status || hit_dispatch_throttle;
 
-    reg [1:0] access_select;
+    reg [2:0] access_select;
 
     always @(*) begin
         if (hit_status) begin
@@ -119,6 +126,8 @@ module iq_apb_regs (
             access_select = SELECT_MBIST_CONTROL;
         end else if (hit_mbist_result) begin
             access_select = SELECT_MBIST_RESULT;
+        end else if (hit_dispatch_throttle) begin
+            access_select = SELECT_DISPATCH_THROTTLE;
         end else begin
             access_select = SELECT_ERROR_STATUS;
         end
@@ -193,6 +202,8 @@ module iq_apb_regs (
                         command_select_q <= access_select;
                         command_write_q  <= apb_pwrite;
                         command_bit_q    <= write_bit;
+                        command_data_q   <= apb_pwdata[3:1];
+                        command_strobe_q <= apb_pstrb[0];
                     end
                 end else begin
                     pready_q  <= 1'b1;
@@ -216,6 +227,7 @@ module iq_apb_regs (
     wire perform       = serve && !fresh_q;
     wire start_command = perform && command_write_q && (command_select_q == SELECT_MBIST_CONTROL) && command_bit_q;
     wire clear_command = perform && command_write_q && (command_select_q == SELECT_ERROR_STATUS) && command_bit_q;
+    wire gap_command   = perform && command_write_q && (command_select_q == SELECT_DISPATCH_THROTTLE) && command_strobe_q;
 
     reg [10:0] read_value;
 
@@ -224,6 +236,7 @@ module iq_apb_regs (
             SELECT_STATUS:       read_value = {6'd0, mbist_draining, mbist_fail, mbist_done, mbist_busy, 1'b0};
             SELECT_MBIST_RESULT: read_value = {3'd0, mbist_result};
             SELECT_ERROR_STATUS: read_value = {error_lane_q, 1'b0, error_tile_q, 3'd0, error_valid_q};
+            SELECT_DISPATCH_THROTTLE: read_value = {7'd0, gap_q};
             default:             read_value = 11'd0;
         endcase
     end
@@ -279,4 +292,16 @@ module iq_apb_regs (
         end
     end
 
+    // Hold the dispatch throttle gap
+    // command_bit_q is bit 0 of the written data whenever the strobe of byte 0 is set.
+    always @(posedge clk) begin
+        if (core_reset) begin
+            gap_q <= 4'd0;
+        end else if (gap_command) begin
+            gap_q <= {command_data_q, command_bit_q};
+        end
+    end
+
+    assign dispatch_gap = gap_q;
+
 endmodule
diff --git a/rtl/spine/baroque_iq.v b/rtl/spine/baroque_iq.v
index 4b82e32..0ffc51f 100644
--- a/rtl/spine/baroque_iq.v
+++ b/rtl/spine/baroque_iq.v
@@ -67,6 +67,8 @@ module baroque_iq #(
 
     // Group buffer and crossbar
     wire         dispatch_hold;
+    wire [3:0]   dispatch_gap;
+    wire         gap_running;
     wire [31:0]  group_pending;
     wire [15:0]  group_older;
     wire [255:0] group_tile;
@@ -262,6 +264,8 @@ module baroque_iq #(
         .reset          (spine_reset),
         .test_enable    (shift_select),
         .hold           (dispatch_hold),
+        .gap            (dispatch_gap),
+        .gap_running    (gap_running),
         .disp_valid     (disp_valid),
         .disp_ready     (disp_ready),
         .disp_tile      (disp_tile),
@@ -968,6 +972,7 @@ module baroque_iq #(
         .clk              (spine_clock),
         .reset            (spine_reset),
         .disp_ready       (disp_ready),
+        .gap_running      (gap_running),
         .group_empty      (group_empty),
         .tile_idle        (tile_idle),
         .tile_iss_valid   (tile_iss_valid),
@@ -1025,7 +1030,8 @@ module baroque_iq #(
         .mbist_draining (mbist_draining),
         .load_error     (load_error),
         .load_error_tile(load_error_tile),
-        .load_error_lane(load_error_lane)
+        .load_error_lane(load_error_lane),
+        .dispatch_gap   (dispatch_gap)
     );
 
     // Spine chains are stitched after placement
diff --git a/rtl/spine/iq_dispatch.v b/rtl/spine/iq_dispatch.v
index 429d349..6657873 100644
--- a/rtl/spine/iq_dispatch.v
+++ b/rtl/spine/iq_dispatch.v
@@ -5,6 +5,8 @@ module iq_dispatch (
     input               reset,
     input               test_enable,
     input               hold,
+    input      [3:0]    gap,
+    output              gap_running,
     input      [7:0]    disp_valid,
     output reg          disp_ready,
     input      [23:0]   disp_tile,
@@ -44,6 +46,8 @@ module iq_dispatch (
     reg  [2:0]  first_lane;
     reg  [2:0]  first_tile;
     reg  [2:0]  occupied_count;
+    reg  [3:0]  gap_count_q;
+    wire        throttle;
     integer     lane;
     integer     entry;
     integer     other;
@@ -178,11 +182,26 @@ module iq_dispatch (
         end
     end
 
+    // Count the throttle gap after each taken group
+    // gap_count_q holds the cycles of the gap that remain, this one included.
+    always @(posedge clk) begin
+        if (reset) begin
+            gap_count_q <= 4'd0;
+        end else if (accept) begin
+            gap_count_q <= gap;
+        end else if (gap_count_q != 4'd0) begin
+            gap_count_q <= gap_count_q - 4'd1;
+        end
+    end
+
+    assign throttle = (accept && (gap != 4'd0)) || (gap_count_q > 4'd1);
+    assign gap_running = gap_count_q != 4'd0;
+
     always @(posedge clk) begin
         if (reset) begin
             disp_ready <= 1'b0;
         end else begin
-            disp_ready <= !hold && (occupied_count <= 3'd2);
+            disp_ready <= !hold && !throttle && (occupied_count <= 3'd2);
         end
     end
 
diff --git a/rtl/spine/iq_drain_monitor.v b/rtl/spine/iq_drain_monitor.v
index 1fc6a43..de9869a 100644
--- a/rtl/spine/iq_drain_monitor.v
+++ b/rtl/spine/iq_drain_monitor.v
@@ -4,6 +4,7 @@ module iq_drain_monitor (
     input         clk,
     input         reset,
     input         disp_ready,
+    input         gap_running,
     input         group_empty,
     input  [7:0]  tile_idle,
     input  [7:0]  tile_iss_valid,
@@ -39,12 +40,13 @@ module iq_drain_monitor (
     assign inbound_busy = ~group_empty | (|crossbar_valid) | (|in_valid) | tile_input_q;
     assign outbound_busy = (|issue_valid) | (|free_valid) | (|credit_valid) | (|iss_valid) | (|rel_valid);
 
-    // Wait for disp_ready to fall as well, because a group accepted in this cycle is not yet in the buffer
+    // Wait for disp_ready to fall as well, because a group accepted in this cycle is not yet in the buffer.
+    // Wait also for a throttle gap to end, because disp_ready can rise in the cycle after its last one.
     always @(posedge clk) begin
         if (reset) begin
             drained <= 1'b0;
         end else begin
-            drained <= !disp_ready && !tile_busy && !inbound_busy && !outbound_busy;
+            drained <= !disp_ready && !gap_running && !tile_busy && !inbound_busy && !outbound_busy;
         end
     end
 
diff --git a/tb/baroque_iq_tb.sv b/tb/baroque_iq_tb.sv
index 37037e8..ec17316 100644
--- a/tb/baroque_iq_tb.sv
+++ b/tb/baroque_iq_tb.sv
@@ -169,6 +169,7 @@ module baroque_iq_tb;
   localparam bit [11:0] ADDR_MBIST_CONTROL = 12'h008;
   localparam bit [11:0] ADDR_MBIST_RESULT = 12'h00C;
   localparam bit [11:0] ADDR_ERROR_STATUS = 12'h010;
+  localparam bit [11:0] ADDR_DISPATCH_THROTTLE = 12'h014;
   localparam bit [31:0] ID_VALUE = 32'h1B0A_0001;
 
   // Clocks and resets
@@ -510,6 +511,7 @@ module baroque_iq_tb;
         model.ready_rose(cycle);
       end
       ready_high = (disp_ready === 1'b1);
+      model.throttle_cycle(disp_ready === 1'b1, group_accepted);
       if (group_accepted)
         for (int i = 0; i < 8; i++)
           if (disp_valid[i])
@@ -822,11 +824,14 @@ module baroque_iq_tb;
 
   // APB master
   int apb_timeouts = 0;
+  int apb_waits = 0;
 
   task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                             output bit [31:0] rdata, output bit error);
     int waited = 0;
     @(posedge pclk);
+    if (write && addr == ADDR_DISPATCH_THROTTLE)
+      model.throttle_write_begin(wdata, strb);
     apb_psel <= 1'b1;
     apb_penable <= 1'b0;
     apb_pwrite <= write;
@@ -848,6 +853,9 @@ module baroque_iq_tb;
       fail($sformatf("APB %s at %03h: unknown PSLVERR or PRDATA", write ? "write" : "read", addr));
     rdata = apb_prdata;
     error = (apb_pslverr === 1'b1);
+    apb_waits = waited;
+    if (write && addr == ADDR_DISPATCH_THROTTLE)
+      model.throttle_write_end(error || waited >= 200);
     apb_psel <= 1'b0;
     apb_penable <= 1'b0;
   endtask
@@ -2421,6 +2429,8 @@ module baroque_iq_tb;
     apb_expect_read("ERROR_STATUS in core reset", ADDR_ERROR_STATUS, 32'h0, 32'h0, 1'b1);
     apb_expect_read("MBIST_RESULT in core reset", ADDR_MBIST_RESULT, 32'h0, 32'h0, 1'b1);
     apb_expect_write("MBIST_CONTROL in core reset", ADDR_MBIST_CONTROL, 32'h1, 4'hF, 1'b1);
+    apb_expect_read("DISPATCH_THROTTLE in core reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'h0, 1'b1);
+    apb_expect_write("DISPATCH_THROTTLE in core reset", ADDR_DISPATCH_THROTTLE, 32'h5, 4'hF, 1'b1);
     @(negedge clk);
     rst_n = 1'b1;
     $display("[%0d] reset_core: rst_n high, dispatch held and APB access at once", cycle);
@@ -2430,9 +2440,14 @@ module baroque_iq_tb;
     repeat (2) @(posedge pclk);
     apb_expect_read("STATUS after core reset", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
     apb_expect_read("MBIST_RESULT after core reset", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
+    apb_expect_read("DISPATCH_THROTTLE after core reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
     wait (!traffic_busy);
     drain(800);
     seq_reset_stale_request();
+    throttle_core_reset(7, 1'b0, 1'b1);
+    throttle_core_reset(12, 1'b1, 1'b1);
+    throttle_core_reset(10, 1'b0, 1'b0);
+    throttle_core_reset(9, 1'b1, 1'b0);
   endtask
 
   // A core-side read whose request rises just after the core enters reset stays unanswered by the
@@ -2516,10 +2531,14 @@ module baroque_iq_tb;
     apb_expect_read("ID just after APB reset", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
     apb_expect_read("MBIST_RESULT after APB reset", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
     apb_expect_read("STATUS after APB reset", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
+    apb_expect_read("DISPATCH_THROTTLE after APB reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
     apb_expect_write("ERROR_STATUS clear after APB reset", ADDR_ERROR_STATUS, 32'h1, 4'h1, 1'b0);
     apb_expect_read("ERROR_STATUS after APB reset", ADDR_ERROR_STATUS, 32'h0, 32'h7F1, 1'b0);
     wait (!traffic_busy);
     drain(800);
+    throttle_apb_reset(5, 2);
+    for (int hold = -1; hold <= 6; hold++)
+      throttle_apb_abandon(hold);
   endtask
 
   // MBIST started during traffic
@@ -2543,6 +2562,7 @@ module baroque_iq_tb;
     int polls = 0;
     int dispatched_before;
     int ready_after;
+    int mbist_offsets [5] = '{2, 11, 14, 15, 16};
     random_miss_percent = 20;
     fork
       random_traffic(1400, 60, 30, 40);
@@ -2602,11 +2622,14 @@ module baroque_iq_tb;
     seq_mbist_held_load();
     seq_mbist_dispatch_race();
     seq_mbist_shift_hold();
+    throttle_mbist_idle();
+    foreach (mbist_offsets[n])
+      throttle_mbist(mbist_offsets[n]);
   endtask
 
   // Registers, errors and the load protocol error
   task automatic test_apb();
-    bit [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h01C, 12'h100, 12'h7FC, 12'hFFC};
+    bit [11:0] unmapped [6] = '{12'h024, 12'h018, 12'h01C, 12'h100, 12'h7FC, 12'hFFC};
     int serial;
     int dst;
 
@@ -2626,6 +2649,13 @@ module baroque_iq_tb;
     apb_expect_read("MBIST_RESULT", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
     apb_expect_write("MBIST_RESULT is read-only", ADDR_MBIST_RESULT, 32'hFF, 4'hF, 1'b1);
     apb_expect_read("ERROR_STATUS", ADDR_ERROR_STATUS, 32'h0, 32'h7F1, 1'b0);
+    apb_expect_read("DISPATCH_THROTTLE", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_write("DISPATCH_THROTTLE all ones", ADDR_DISPATCH_THROTTLE, 32'hFFFF_FFF9, 4'hF, 1'b0);
+    apb_expect_read("DISPATCH_THROTTLE reads GAP alone", ADDR_DISPATCH_THROTTLE, 32'h9, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_write("GAP with byte 0 masked", ADDR_DISPATCH_THROTTLE, 32'h3, 4'hE, 1'b0);
+    apb_expect_read("GAP after a masked write", ADDR_DISPATCH_THROTTLE, 32'h9, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_write("GAP zero", ADDR_DISPATCH_THROTTLE, 32'h0, 4'h1, 1'b0);
+    apb_expect_read("GAP zero", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
     foreach (unmapped[n]) begin
       apb_expect_read("unmapped read", unmapped[n], 32'h0, 32'h0, 1'b1);
       apb_expect_write("unmapped write", unmapped[n], 32'hFFFF_FFFF, 4'hF, 1'b1);
@@ -2651,6 +2681,9 @@ module baroque_iq_tb;
     send_group();
     idle(20);
     apb_expect_read("ERROR_STATUS keeps the first offender", ADDR_ERROR_STATUS, 32'h0000_0201, 32'h7F1, 1'b0);
+    apb_expect_write("DISPATCH_THROTTLE beside ERROR_STATUS", ADDR_DISPATCH_THROTTLE, 32'h1, 4'hF, 1'b0);
+    apb_expect_read("ERROR_STATUS after a GAP write", ADDR_ERROR_STATUS, 32'h0000_0201, 32'h7F1, 1'b0);
+    apb_expect_write("GAP zero", ADDR_DISPATCH_THROTTLE, 32'h0, 4'hF, 1'b0);
     apb_expect_write("ERROR_STATUS clear with byte 0 masked", ADDR_ERROR_STATUS, 32'h1, 4'hE, 1'b0);
     apb_expect_write("ERROR_STATUS write zero", ADDR_ERROR_STATUS, 32'h0, 4'hF, 1'b0);
     apb_expect_read("ERROR_STATUS not cleared", ADDR_ERROR_STATUS, 32'h0000_0201, 32'h7F1, 1'b0);
@@ -2673,6 +2706,7 @@ module baroque_iq_tb;
     apb_expect_read("ERROR_STATUS after legal loads", ADDR_ERROR_STATUS, 32'h0, 32'h7F1, 1'b0);
     drain(200);
     model.allow_bad_load = 0;
+    seq_throttle();
   endtask
 
   task automatic test_random();
@@ -2910,6 +2944,551 @@ module baroque_iq_tb;
     end
   endtask
 
+  // Dispatch throttle. The streams send one independent op to each tile a group, so that nothing
+  // but a gap holds disp_ready and the model can time every gap exactly.
+  localparam int THROTTLE_GROUPS = 40;
+
+  int stream_takes [$];
+  int stream_first = 0;
+  int stream_last = 0;
+  bit stream_busy = 0;
+
+  // Present a group every cycle. With holes some groups leave lanes empty, lane 0 among them,
+  // and rename pauses for a few cycles after every third group.
+  task automatic throttle_stream(input int groups, input bit holes);
+    int serial;
+    int dst;
+    stream_first = next_serial;
+    for (int g = 0; g < groups; g++) begin
+      for (int i = 0; i < 8; i++)
+        if (holes && ((g % 4 == 1 && i < 5) || (g % 4 == 3 && i != 3)))
+          skip_lane();
+        else
+          add_op(i, 1'b0, const_tag(g + i), (g % 2) ? const_tag(g + i + 1) : -1, -1, 1'b0, serial, dst);
+      send_group();
+      stream_takes.push_back(accept_cycle);
+      if (holes && g % 3 == 2)
+        idle(1 + (g / 3) % 7);
+    end
+    stream_last = next_serial - 1;
+    idle(1);
+    stream_busy = 0;
+  endtask
+
+  task automatic start_stream(input int groups, input bit holes);
+    stream_busy = 1;
+    stream_takes.delete();
+    fork
+      throttle_stream(groups, holes);
+    join_none
+  endtask
+
+  // Every op of the last stream that the model still knows issued once, each tile's in age
+  // order. Ops dropped by a core reset are left out.
+  task automatic check_stream(input string what, input bit show_rate, output int ops);
+    int tile_last [8];
+    int first = NEVER_CYCLE;
+    int last = NEVER_CYCLE;
+    ops = 0;
+    for (int i = 0; i < 8; i++)
+      tile_last[i] = NEVER_CYCLE;
+    for (int serial = stream_first; serial <= stream_last; serial++) begin
+      int k = index_of(serial);
+      int at;
+      if (k == NONE)
+        continue;
+      at = issue_of(serial);
+      ops++;
+      if (issues_of(serial) != 1)
+        fail($sformatf("%s: %s issued %0d times", what, model.describe(k), issues_of(serial)));
+      else if (at <= tile_last[model.op_tile[k]])
+        fail($sformatf("%s: %s issued at %0d, not after the older op of its tile at %0d", what, model.describe(k), at,
+                       tile_last[model.op_tile[k]]));
+      tile_last[model.op_tile[k]] = at;
+      if (first == NEVER_CYCLE || at < first)
+        first = at;
+      if (at > last)
+        last = at;
+    end
+    if (show_rate && ops != 0)
+      $display("[%0d] %s: %0d ops in %0d cycles, %0.3f per cycle", cycle, what, ops, last - first + 1,
+               real'(ops) / real'(last - first + 1));
+  endtask
+
+  function automatic string take_list(int from, int count);
+    string text = "";
+    for (int n = from; n < from + count && n < stream_takes.size(); n++)
+      if (n >= 0)
+        text = {text, $sformatf(" %0d", stream_takes[n])};
+    return text;
+  endfunction
+
+  // Write GAP while no group is in flight, with noise in the bits and strobes that must not matter
+  task automatic throttle_set(input int gap);
+    apb_expect_write($sformatf("GAP %0d", gap), ADDR_DISPATCH_THROTTLE, {28'($urandom), 4'(gap)},
+                     {3'($urandom_range(7)), 1'b1}, 1'b0);
+    apb_expect_read($sformatf("GAP %0d read back", gap), ADDR_DISPATCH_THROTTLE, 32'(gap), 32'hFFFF_FFFF, 1'b0);
+  endtask
+
+  // Reset value, unused bits, byte strobes and the neighbouring offsets
+  task automatic throttle_registers();
+    bit [11:0] aliases [10] = '{12'h114, 12'h214, 12'h414, 12'h814, 12'h034, 12'h054, 12'h094, 12'h015, 12'h016, 12'h017};
+    int expected;
+    int next;
+
+    $display("[%0d] sequence DISPATCH_THROTTLE access: unused bits, strobes and aliases", cycle);
+    apb_expect_read("DISPATCH_THROTTLE reset value", ADDR_DISPATCH_THROTTLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_write("DISPATCH_THROTTLE all ones", ADDR_DISPATCH_THROTTLE, 32'hFFFF_FFFF, 4'hF, 1'b0);
+    apb_expect_read("DISPATCH_THROTTLE reads GAP alone", ADDR_DISPATCH_THROTTLE, 32'hF, 32'hFFFF_FFFF, 1'b0);
+    expected = 15;
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      next = (7 * strobe + 3) % 16;
+      if (next == expected)
+        next = (next + 1) % 16;
+      apb_expect_write($sformatf("GAP %0d with strobes %04b", next, strobe), ADDR_DISPATCH_THROTTLE,
+                       {28'($urandom), 4'(next)}, 4'(strobe), 1'b0);
+      if (strobe % 2 == 1)
+        expected = next;
+      apb_expect_read($sformatf("GAP after a write with strobes %04b", strobe), ADDR_DISPATCH_THROTTLE, 32'(expected),
+                      32'hFFFF_FFFF, 1'b0);
+    end
+
+    // Other offsets leave GAP alone
+    throttle_set(10);
+    foreach (aliases[n]) begin
+      apb_expect_write("write near DISPATCH_THROTTLE", aliases[n], 32'h5, 4'hF, 1'b1);
+      apb_expect_read("read near DISPATCH_THROTTLE", aliases[n], 32'h0, 32'h0, 1'b1);
+    end
+    apb_expect_write("ERROR_STATUS write without its clear bit", ADDR_ERROR_STATUS, 32'hFFFF_FFFE, 4'hF, 1'b0);
+    apb_expect_write("MBIST_CONTROL write without START", ADDR_MBIST_CONTROL, 32'hFFFF_FFFE, 4'hF, 1'b0);
+    apb_expect_read("GAP after writes to other offsets", ADDR_DISPATCH_THROTTLE, 32'hA, 32'hFFFF_FFFF, 1'b0);
+
+    // Other registers do not show GAP, and a GAP write starts no MBIST
+    throttle_set(15);
+    apb_expect_read("ID with GAP set", ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_read("STATUS with GAP set", ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_read("MBIST_CONTROL with GAP set", ADDR_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_read("MBIST_RESULT with GAP set", ADDR_MBIST_RESULT, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_read("ERROR_STATUS with GAP set", ADDR_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_expect_write("GAP 1 with every strobe", ADDR_DISPATCH_THROTTLE, 32'h1, 4'hF, 1'b0);
+    repeat (20) @(cycle_done);
+    apb_expect_read("STATUS after a GAP write", ADDR_STATUS, 32'h0, 32'h1F, 1'b0);
+    if (disp_ready !== 1'b1)
+      fail("disp_ready low on an idle block after a GAP write");
+  endtask
+
+  // Groups presented every cycle at one GAP: the model times each gap, and the test the whole run
+  task automatic throttle_spacing(input int gap, input int groups);
+    int ops;
+    int span;
+
+    $display("[%0d] sequence throttle spacing: GAP %0d, %0d groups presented every cycle", cycle, gap, groups);
+    throttle_set(gap);
+    model.gap_exact = 1;
+    start_stream(groups, 1'b0);
+    wait (!stream_busy);
+    drain(200);
+    model.gap_exact = 0;
+    span = stream_takes[$] - stream_takes[0];
+    if (stream_takes.size() != groups || span != (groups - 1) * (gap + 1))
+      fail($sformatf("throttle gap %0d: %0d groups taken from %0d to %0d, expected %0d over %0d cycles", gap,
+                     stream_takes.size(), stream_takes[0], stream_takes[$], groups, (groups - 1) * (gap + 1)));
+    check_stream($sformatf("throttle gap %0d", gap), 1'b1, ops);
+    if (ops != 8 * groups)
+      fail($sformatf("throttle gap %0d: %0d ops issued, %0d dispatched", gap, ops, 8 * groups));
+  endtask
+
+  // GAP written in mid-traffic. Groups taken while the write is in progress may start gaps of
+  // either value, in order, and a running gap keeps its length.
+  task automatic throttle_midway(input int from, input int to, input int lead, input bit holes, input int groups);
+    int first;
+    int last;
+    int ops;
+    int earlier = 0;
+
+    $display("[%0d] sequence throttle write in traffic: GAP %0d to %0d, %0d cycles into the stream%s", cycle, from, to,
+             lead, holes ? string'(" with holes") : string'(""));
+    throttle_set(from);
+    model.gap_exact = 1;
+    start_stream(groups, holes);
+    repeat (lead) @(cycle_done);
+    first = cycle;
+    apb_expect_write($sformatf("GAP %0d to %0d in traffic", from, to), ADDR_DISPATCH_THROTTLE, 32'(to), 4'h1, 1'b0);
+    last = cycle;
+    wait (!stream_busy);
+    drain(200);
+    model.gap_exact = 0;
+    apb_expect_read($sformatf("GAP %0d after a write in traffic", to), ADDR_DISPATCH_THROTTLE, 32'(to), 32'hFFFF_FFFF, 1'b0);
+    foreach (stream_takes[n])
+      if (stream_takes[n] < first)
+        earlier = n + 1;
+    if (earlier == 0 || stream_takes[$] <= last)
+      fail($sformatf("throttle write in traffic lost its timing: write from %0d to %0d, groups taken from %0d to %0d",
+                     first, last, stream_takes[0], stream_takes[$]));
+    $display("[%0d] throttle write GAP %0d to %0d from %0d to %0d: groups taken at%s ...%s", cycle, from, to, first,
+             last, take_list(earlier - 2, 2), take_list(earlier, 6));
+    check_stream($sformatf("throttle write GAP %0d to %0d", from, to), 1'b0, ops);
+    if (ops != stream_last - stream_first + 1)
+      fail($sformatf("throttle write GAP %0d to %0d: %0d ops issued, %0d dispatched", from, to, ops,
+                     stream_last - stream_first + 1));
+  endtask
+
+  // MBIST START that reaches the core some cycles after a group is taken at GAP 15. The drain
+  // counts the block as empty only once disp_ready is low and no gap runs, so the test starts as
+  // on a block that became empty in the cycle after the last gap, or when disp_ready falls on an
+  // idle block if that is later. A gap that ends before the hold reaches disp_ready lets one more
+  // group in, and that group's own gap then sets the start.
+  localparam int MBIST_GAP = 15;
+
+  int mbist_plain;
+  int mbist_lead;
+
+  // Time a run on an idle block from the START write to the fall and the rise of disp_ready
+  task automatic throttle_mbist_idle();
+    int write_cycle;
+    int fall;
+    int rise;
+    $display("[%0d] sequence MBIST on an idle block at GAP %0d", cycle, MBIST_GAP);
+    throttle_set(MBIST_GAP);
+    fork_start(write_cycle);
+    finish_mbist($sformatf("MBIST on an idle block at GAP %0d", MBIST_GAP), write_cycle, fall, rise);
+    mbist_plain = rise - write_cycle;
+    mbist_lead = fall - write_cycle;
+    drain(100);
+  endtask
+
+  task automatic throttle_mbist(input int after_take);
+    int write_cycle;
+    int fall;
+    int rise;
+    int aligned;
+    int planned;
+    int ops;
+    int at = -1;
+    int last;
+    int empty;
+    int expected;
+
+    $display("[%0d] sequence MBIST START %0d cycles after a group taken at GAP %0d", cycle, after_take, MBIST_GAP);
+    throttle_set(MBIST_GAP);
+
+    // Plan five groups a gap apart, the last one after_take cycles before START arrives, which
+    // is two cycles before disp_ready falls on an idle block
+    @(posedge pclk);
+    @(cycle_done);
+    aligned = cycle;
+    write_cycle = aligned + 8 * 16;
+    fall = write_cycle + mbist_lead;
+    planned = fall - 2 - after_take;
+    model.gap_exact = 1;
+    wait_cycle(planned - 4 * (MBIST_GAP + 1));
+    start_stream(17, 1'b0);
+    wait_cycle(write_cycle - 4);
+    @(posedge pclk);
+    @(cycle_done);
+    model.gap_exact = 0;
+    if (cycle != write_cycle)
+      fail($sformatf("MBIST while a gap runs lost its timing: START planned at %0d, made at %0d", write_cycle, cycle));
+    start_written = 0;
+    fork
+      begin
+        apb_expect_write("MBIST START while a gap runs", ADDR_MBIST_CONTROL, 32'h1, 4'h1, 1'b0);
+        start_written = 1;
+      end
+    join_none
+
+    // Check that GAP is served and kept during the test
+    wait (start_written);
+    apb_expect_read("STATUS while MBIST runs beside a gap", ADDR_STATUS, 32'h2, 32'h2, 1'b0);
+    apb_expect_read("GAP during MBIST", ADDR_DISPATCH_THROTTLE, 32'(MBIST_GAP), 32'hFFFF_FFFF, 1'b0);
+    apb_expect_write("GAP 6 during MBIST", ADDR_DISPATCH_THROTTLE, 32'h6, 4'h1, 1'b0);
+    apb_expect_read("GAP 6 during MBIST", ADDR_DISPATCH_THROTTLE, 32'h6, 32'hFFFF_FFFF, 1'b0);
+
+    // Wait for the end of the test, which is the first rise after the idle block's fall
+    while (ready_rise_cycle <= fall && cycle < write_cycle + 2000)
+      @(cycle_done);
+    rise = ready_rise_cycle;
+    model.gap_exact = 1;
+    apb_expect_read("STATUS after MBIST beside a gap", ADDR_STATUS, 32'h4, 32'h1F, 1'b0);
+    apb_expect_read("MBIST_RESULT after MBIST beside a gap", ADDR_MBIST_RESULT, 32'h0, 32'hFF, 1'b0);
+    wait (!stream_busy);
+    drain(200);
+    model.gap_exact = 0;
+
+    // Follow the groups taken after the planned one until the hold, then the one at the rise
+    foreach (stream_takes[n])
+      if (stream_takes[n] == planned)
+        at = n;
+    if (at < 0) begin
+      fail($sformatf("MBIST while a gap runs lost its timing: no group taken at %0d; groups at%s", planned,
+                     take_list(0, 8)));
+      return;
+    end
+    last = at;
+    while (stream_takes[last] + MBIST_GAP + 1 < fall && last + 1 < stream_takes.size()) begin
+      if (stream_takes[last + 1] != stream_takes[last] + MBIST_GAP + 1)
+        fail($sformatf("MBIST %0d cycles into a gap: group after the one at %0d taken at %0d, expected %0d before disp_ready falls at %0d",
+                       after_take, stream_takes[last], stream_takes[last + 1], stream_takes[last] + MBIST_GAP + 1, fall));
+      last++;
+    end
+    if (last + 1 >= stream_takes.size() || stream_takes[last + 1] != rise)
+      fail($sformatf("MBIST %0d cycles into a gap: the group after the one at %0d was not taken when disp_ready rose at %0d; groups at%s",
+                     after_take, stream_takes[last], rise, take_list(last, 3)));
+
+    // Time the start from the cycle in which the block counts as empty
+    empty = stream_takes[last] + MBIST_GAP + 1;
+    if (empty < fall)
+      empty = fall;
+    expected = mbist_plain + empty - fall;
+    if (rise - write_cycle != expected)
+      fail($sformatf("MBIST %0d cycles into a gap: disp_ready rose %0d cycles after the START write, expected %0d (%0d on an idle block, empty at %0d, not %0d)",
+                     after_take, rise - write_cycle, expected, mbist_plain, empty, fall));
+
+    // Check that the ops of every group taken after the planned one left before the march
+    for (int serial = stream_first + 8 * (at + 1); serial < stream_first + 8 * (last + 1); serial++)
+      if (issues_of(serial) != 1 || last_issue_of(serial) >= rise - MARCH_CYCLES)
+        fail($sformatf("MBIST %0d cycles into a gap: op %0d, taken before the hold, issued %0d times, last at %0d, the march ended at %0d",
+                       after_take, serial, issues_of(serial), last_issue_of(serial), rise));
+    $display("[%0d] MBIST %0d cycles into a gap: groups taken at%s, disp_ready fell at %0d, empty at %0d, rose at %0d, %0d cycles after the write, %0d on an idle block",
+             cycle, after_take, take_list(at, last - at + 1), fall, empty, rise, rise - write_cycle, mbist_plain);
+    check_stream("throttle across MBIST", 1'b0, ops);
+    if (ops != 8 * 17)
+      fail($sformatf("throttle across MBIST: %0d ops issued, %0d dispatched", ops, 8 * 17));
+  endtask
+
+  // Register access, spacing at several GAP values and writes in traffic
+  task automatic seq_throttle();
+    int wide [4] = '{0, 1, 3, 15};
+    int narrow [4] = '{2, 5, 8, 10};
+
+    throttle_registers();
+    foreach (wide[n])
+      throttle_spacing(wide[n], THROTTLE_GROUPS);
+    foreach (narrow[n])
+      throttle_spacing(narrow[n], 8);
+    throttle_midway(1, 6, 20, 1'b0, 30);
+    throttle_midway(0, 15, 12, 1'b0, 50);
+    for (int rep = 0; rep < 4; rep++)
+      throttle_midway(15, 0, 30 + 5 * rep, rep % 2, 40);
+    throttle_midway(12, 3, 25, 1'b1, 30);
+  endtask
+
+  // Core reset three cycles into a gap, then one DISPATCH_THROTTLE access that starts in the
+  // first pclk cycle after rst_n rises. The APB side answers a core register with one wait state
+  // only while it sees the core in reset, and such a transfer must end with PSLVERR and no
+  // effect. One that crosses to the core must be served. With early set rst_n rises one clk
+  // cycle before a pclk edge, so the access must land while CORE_RESET still reads 1.
+  int reset_rise;
+
+  task automatic throttle_core_reset(input int gap, input bit write_first, input bit early);
+    bit [31:0] data;
+    bit error;
+    bit [31:0] status;
+    bit status_error;
+    int at_once;
+    int waits;
+    int released;
+    int polls = 0;
+    string what = write_first ? "GAP 9 write" : "DISPATCH_THROTTLE read";
+
+    $display("[%0d] sequence core reset in a gap of %0d cycles, %s in the first pclk cycle after it, rst_n %s", cycle,
+             gap, what, early ? string'("just before a pclk edge") : string'("just after a pclk edge"));
+    throttle_set(gap);
+    model.gap_exact = 1;
+    start_stream(40, 1'b0);
+    while (stream_takes.size() < 3)
+      @(cycle_done);
+    wait_cycle(stream_takes[2] + 3);
+    #(period_ns * 0.4);
+    rst_n = 1'b0;
+    repeat (4) @(posedge pclk);
+    apb_expect_read("DISPATCH_THROTTLE in core reset", ADDR_DISPATCH_THROTTLE, 32'h0, 32'h0, 1'b1);
+    at_once = apb_waits;
+    apb_expect_write("DISPATCH_THROTTLE in core reset", ADDR_DISPATCH_THROTTLE, 32'h3, 4'hF, 1'b1);
+    if (apb_waits != at_once)
+      fail($sformatf("DISPATCH_THROTTLE in core reset: the write waited %0d pclk cycles, the read %0d", apb_waits, at_once));
+
+    // Release the core one clk cycle before a pclk edge, or just after one
+    if (early) begin
+      @(negedge pclk);
+      #(5.0 - period_ns);
+    end else
+      @(posedge pclk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    released = cycle;
+    reset_rise = NEVER_CYCLE;
+    fork
+      begin
+        while (ready_rise_cycle < released && cycle < released + 40)
+          @(cycle_done);
+        reset_rise = ready_rise_cycle;
+        model.gap_exact = 1;
+      end
+    join_none
+
+    // Make the access, then read STATUS straight after it
+    if (write_first)
+      apb_write(ADDR_DISPATCH_THROTTLE, 32'h9, 4'h1, error);
+    else
+      apb_read(ADDR_DISPATCH_THROTTLE, data, error);
+    waits = apb_waits;
+    apb_read(ADDR_STATUS, status, status_error);
+    $display("[%0d] core reset: %s waited %0d pclk cycles (%0d in reset), %s, STATUS then read %08h", cycle, what,
+             waits, at_once, error ? string'("PSLVERR") : write_first ? string'("served") : $sformatf("read %08h", data),
+             status);
+
+    // Check the outcome against the path that the transfer took
+    if (waits == at_once && !error)
+      fail($sformatf("core reset: %s answered by the APB side, as while CORE_RESET reads 1, without PSLVERR", what));
+    else if (waits != at_once && error)
+      fail($sformatf("core reset: %s crossed to the core after CORE_RESET cleared and ended with PSLVERR", what));
+    if (status[0] && !error)
+      fail($sformatf("core reset: %s served, though STATUS read after it still showed CORE_RESET", what));
+    if (early && waits != at_once)
+      fail($sformatf("core reset: %s lost its timing, it crossed to the core although rst_n rose just before it began", what));
+    if (!write_first && data != 32'h0)
+      fail($sformatf("core reset: DISPATCH_THROTTLE read in the first cycle after it gave %08h with PSLVERR %0d", data, error));
+
+    // GAP holds 0, or 9 if the write was served
+    polls = 1;
+    while (status[0] && polls < 20) begin
+      apb_read(ADDR_STATUS, status, status_error);
+      polls++;
+    end
+    apb_expect_read("GAP after a core reset", ADDR_DISPATCH_THROTTLE, 32'(model.throttle_value()), 32'hFFFF_FFFF, 1'b0);
+    if (model.throttle_value() != ((write_first && !error) ? 9 : 0))
+      fail($sformatf("core reset: the model holds GAP %0d after %s with PSLVERR %0d", model.throttle_value(), what, error));
+    if (reset_rise < released || reset_rise > released + 8)
+      fail($sformatf("core reset in a gap: disp_ready rose at %0d, rst_n at %0d", reset_rise, released));
+    apb_expect_write("GAP 4 after a core reset", ADDR_DISPATCH_THROTTLE, 32'h4, 4'h1, 1'b0);
+    wait (!stream_busy);
+    drain(400);
+    model.gap_exact = 0;
+    apb_expect_read("GAP 4 after a core reset", ADDR_DISPATCH_THROTTLE, 32'h4, 32'hFFFF_FFFF, 1'b0);
+    check_stream("throttle across a core reset", 1'b0, polls);
+  endtask
+
+  // APB reset while a GAP write is in flight, hold pclk edges into its access phase. GAP must
+  // end with the old or the written value, whose bits all differ, and keep it. The groups taken
+  // meanwhile may use either value, in order, and must agree with the one that GAP ends with.
+  // A negative hold asserts presetn half a cycle before the setup phase, so the write is made
+  // during the reset and must not be taken.
+  task automatic throttle_apb_abandon(input int hold);
+    bit [31:0] first;
+    bit error;
+    bit done = 0;
+    bit took;
+    int ops;
+
+    $display("[%0d] sequence APB reset %0d pclk cycles into a GAP write of 10 over 5", cycle, hold);
+    throttle_set(5);
+    model.gap_exact = 1;
+    start_stream(24, 1'b0);
+    repeat (30) @(cycle_done);
+
+    // Drive the write by hand, and drop it at the reset
+    if (hold < 0) begin
+      @(negedge pclk);
+      presetn = 1'b0;
+    end
+    @(posedge pclk);
+    model.throttle_write_begin(32'hA, 4'h1);
+    apb_psel <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite <= 1'b1;
+    apb_paddr <= ADDR_DISPATCH_THROTTLE;
+    apb_pwdata <= {28'($urandom), 4'hA};
+    apb_pstrb <= 4'h1;
+    @(posedge pclk);
+    apb_penable <= 1'b1;
+    for (int n = 0; n < hold && !done; n++) begin
+      @(posedge pclk);
+      if (apb_pready === 1'b1) begin
+        done = 1;
+        if (apb_pslverr !== 1'b0)
+          fail("GAP write before an APB reset ended with PSLVERR");
+        apb_psel <= 1'b0;
+        apb_penable <= 1'b0;
+      end
+    end
+    @(negedge pclk);
+    presetn = 1'b0;
+    for (int n = 0; n < 5; n++) begin
+      @(posedge pclk);
+      if (hold < 0 && apb_pready !== 1'b0)
+        fail($sformatf("PREADY %b for a GAP write made during an APB reset", apb_pready));
+    end
+    apb_psel <= 1'b0;
+    apb_penable <= 1'b0;
+    @(negedge pclk);
+    presetn = 1'b1;
+
+    // Read GAP at once and again later
+    apb_read(ADDR_DISPATCH_THROTTLE, first, error);
+    took = (first == 32'hA);
+    $display("[%0d] APB reset %0d pclk cycles into a GAP write%s: GAP reads %08h", cycle, hold,
+             done ? string'(" that had completed") : string'(""), first);
+    if (error || (first != 32'h5 && !took))
+      fail($sformatf("APB reset %0d pclk cycles into a GAP write of 10 over 5: GAP reads %08h, PSLVERR %0d", hold, first,
+                     error));
+    if (done && !took)
+      fail($sformatf("APB reset after a GAP write of 10 had completed: GAP reads %08h", first));
+    if (hold < 0 && took)
+      fail("GAP write of 10 made during an APB reset and dropped before it ended took effect");
+    model.throttle_write_end(!took, "an APB reset abandoned without effect");
+    repeat (40) @(cycle_done);
+    apb_expect_read("GAP kept after an abandoned write", ADDR_DISPATCH_THROTTLE, first, 32'hFFFF_FFFF, 1'b0);
+    wait (!stream_busy);
+    drain(200);
+    model.gap_exact = 0;
+    check_stream("throttle across an abandoned GAP write", 1'b0, ops);
+    if (ops != stream_last - stream_first + 1)
+      fail($sformatf("throttle across an abandoned GAP write: %0d ops issued, %0d dispatched", ops,
+                     stream_last - stream_first + 1));
+  endtask
+
+  // APB reset alone in a stream: GAP and the spacing carry on, and the domain serves a read at once
+  task automatic throttle_apb_reset(input int gap, input int next);
+    int asserted;
+    int released;
+    int during = 0;
+    int ops;
+
+    $display("[%0d] sequence APB reset in a stream at GAP %0d", cycle, gap);
+    throttle_set(gap);
+    model.gap_exact = 1;
+    start_stream(60, 1'b1);
+    repeat (50) @(cycle_done);
+    @(negedge pclk);
+    presetn = 1'b0;
+    asserted = cycle;
+    for (int n = 0; n < 6; n++) begin
+      @(posedge pclk);
+      if (n >= 3 && apb_pready !== 1'b0)
+        fail($sformatf("PREADY %b while the APB domain is in reset", apb_pready));
+    end
+    @(negedge pclk);
+    presetn = 1'b1;
+    released = cycle;
+    apb_expect_read("DISPATCH_THROTTLE at once after an APB reset", ADDR_DISPATCH_THROTTLE, 32'(gap), 32'hFFFF_FFFF, 1'b0);
+    apb_expect_write($sformatf("GAP %0d after an APB reset", next), ADDR_DISPATCH_THROTTLE, 32'(next), 4'h1, 1'b0);
+    apb_expect_read($sformatf("GAP %0d after an APB reset", next), ADDR_DISPATCH_THROTTLE, 32'(next), 32'hFFFF_FFFF, 1'b0);
+    wait (!stream_busy);
+    drain(200);
+    model.gap_exact = 0;
+    foreach (stream_takes[n])
+      if (stream_takes[n] >= asserted && stream_takes[n] <= released)
+        during++;
+    if (during < 2)
+      fail($sformatf("APB reset in a stream lost its timing: %0d groups taken from %0d to %0d", during, asserted, released));
+    else
+      $display("[%0d] APB reset from %0d to %0d: %0d groups taken meanwhile", cycle, asserted, released, during);
+    check_stream("throttle across an APB reset", 1'b0, ops);
+    if (ops != stream_last - stream_first + 1)
+      fail($sformatf("throttle across an APB reset: %0d ops issued, %0d dispatched", ops, stream_last - stream_first + 1));
+  endtask
+
   // Number of the test process to start
   function automatic int test_number(string name);
     case (name)
@@ -2934,6 +3513,9 @@ module baroque_iq_tb;
              model.count_issue, model.count_replay, model.count_release, model.count_spec,
              model.count_exact_local, model.count_exact_remote, model.count_bound_dispatch, model.count_exempt);
     $display("loads: %0d issued, %0d missed; disp_ready low %0d cycles", load_issues, load_misses, ready_low_cycles);
+    if (model.count_gap_low != 0)
+      $display("throttle: %0d cycles held low by a gap, %0d gaps ended exactly, %0d groups placed a GAP write",
+               model.count_gap_low, model.count_gap_exact, model.count_gap_placed);
     if (model.errors != 0)
       $display("BENCH FAIL %0d errors in %s", model.errors, test_name);
     else
diff --git a/tb/iq_reference.sv b/tb/iq_reference.sv
index 6ff686d..eb17705 100644
--- a/tb/iq_reference.sv
+++ b/tb/iq_reference.sv
@@ -21,6 +21,7 @@ package iq_reference;
   localparam int HISTORY = 256;
   localparam int NONE = -1;
   localparam int NEVER = -1000000;
+  localparam int OPEN = 1000000000;
 
   class scoreboard;
 
@@ -103,6 +104,27 @@ package iq_reference;
     int batch_op [TILES];
     int batch_count;
 
+    // Dispatch throttle. A write moves GAP from gap_old to gap_new at one clk edge that the bench
+    // cannot see, so groups taken up to switch_low use gap_old, those after switch_high use
+    // gap_new, and each one in between may use either, in order.
+    int gap_old;
+    int gap_new;
+    int switch_low;
+    int switch_high;
+    int gap_write;
+    bit gap_write_open;
+    bit gap_exact;
+    int gap_take;
+    int gap_take_write;
+    bit gap_maybe_old;
+    bit gap_maybe_new;
+    bit gap_placing;
+    int gap_length_old;
+    int gap_length_new;
+    int count_gap_low;
+    int count_gap_exact;
+    int count_gap_placed;
+
     function new();
       errors = 0;
       quiet_errors = 0;
@@ -116,6 +138,10 @@ package iq_reference;
       count_exact_remote = 0;
       count_bound_dispatch = 0;
       count_exempt = 0;
+      count_gap_low = 0;
+      count_gap_exact = 0;
+      count_gap_placed = 0;
+      gap_write = 0;
       op_count = 0;
       link_count = 0;
       cycle = 0;
@@ -210,6 +236,142 @@ package iq_reference;
           load_at_cycle[p][h] = NEVER;
         end
       miss_count = 0;
+      throttle_reset();
+    endfunction
+
+    // Throttle
+
+    // A core reset clears GAP and ends a running gap. Whatever held disp_ready before it is
+    // unknown until the test says so again.
+    function void throttle_reset();
+      gap_old = 0;
+      gap_new = 0;
+      switch_low = NEVER;
+      switch_high = NEVER;
+      gap_write_open = 0;
+      gap_write++;
+      gap_exact = 0;
+      gap_take = NEVER;
+    endfunction
+
+    // GAP as a read returns it once the last write has completed
+    function int throttle_value();
+      return gap_new;
+    endfunction
+
+    function string gap_lengths();
+      if (gap_maybe_old && gap_maybe_new && gap_length_old != gap_length_new)
+        return $sformatf("%0d or %0d", gap_length_old, gap_length_new);
+      if (gap_maybe_old)
+        return $sformatf("%0d", gap_length_old);
+      return $sformatf("%0d", gap_length_new);
+    endfunction
+
+    // A write to DISPATCH_THROTTLE starts. Groups taken up to this cycle keep the old GAP.
+    function void throttle_write_begin(bit [31:0] data, bit [3:0] strobe);
+      gap_write++;
+      gap_old = gap_new;
+      if (strobe[0])
+        gap_new = data[3:0];
+      switch_low = cycle;
+      switch_high = OPEN;
+      gap_write_open = 1;
+    endfunction
+
+    // The write completes in the APB cycle that samples apb_pready, so a group taken after the
+    // clk cycle that holds that edge uses the new GAP. A write that ends in an error, or that an
+    // APB reset abandoned without effect, leaves the old GAP.
+    function void throttle_write_end(bit error, string outcome = "ended with PSLVERR");
+      if (!gap_write_open)
+        return;
+      gap_write_open = 0;
+      if (error) begin
+        if (switch_high != OPEN && gap_old != gap_new)
+          fail($sformatf("a group taken by %0d started a gap of %0d cycles, written by a DISPATCH_THROTTLE write that %s",
+                         switch_high + 1, gap_new, outcome));
+        if (gap_take != NEVER && gap_take_write == gap_write) begin
+          gap_maybe_new = 0;
+          if (!gap_maybe_old)
+            gap_take = NEVER;
+        end
+        gap_new = gap_old;
+        switch_low = NEVER;
+        switch_high = NEVER;
+        return;
+      end
+      if (switch_high > cycle + 1)
+        switch_high = cycle + 1;
+    endfunction
+
+    // Narrow the cycle of the write's effect once a gap shows which GAP its group used
+    function void throttle_place();
+      if (!gap_placing || gap_take_write != gap_write || switch_low == NEVER || gap_maybe_old == gap_maybe_new)
+        return;
+      gap_placing = 0;
+      count_gap_placed++;
+      if (gap_maybe_old && gap_take > switch_low)
+        switch_low = gap_take;
+      if (gap_maybe_new && gap_take - 1 < switch_high)
+        switch_high = gap_take - 1;
+      if (switch_low > switch_high)
+        fail($sformatf("the group taken at %0d started a gap of %0d cycles, out of order with the other groups taken during the DISPATCH_THROTTLE write (GAP %0d to %0d)",
+                       gap_take, gap_maybe_old ? gap_length_old : gap_length_new, gap_old, gap_new));
+    endfunction
+
+    // Each cycle out of reset: disp_ready against the gap of the last group taken. With gap_exact
+    // set nothing else holds disp_ready, so it must rise in the first cycle after the gap.
+    function void throttle_cycle(bit ready, bit taken);
+      if (gap_take != NEVER) begin
+        int k = cycle - gap_take;
+        bit old_fits;
+        bit new_fits;
+        if (ready) begin
+          old_fits = gap_maybe_old && gap_length_old < k;
+          new_fits = gap_maybe_new && gap_length_new < k;
+          if (!old_fits && !new_fits)
+            fail($sformatf("disp_ready high at %0d, %0d cycles after the group taken at %0d, whose gap is %s cycles",
+                           cycle, k, gap_take, gap_lengths()));
+          else begin
+            gap_maybe_old = old_fits;
+            gap_maybe_new = new_fits;
+            if (gap_exact)
+              count_gap_exact++;
+            throttle_place();
+          end
+          gap_take = NEVER;
+        end else begin
+          old_fits = gap_maybe_old && gap_length_old >= k;
+          new_fits = gap_maybe_new && gap_length_new >= k;
+          if ((old_fits || !gap_maybe_old) && (new_fits || !gap_maybe_new))
+            count_gap_low++;
+          if (gap_exact) begin
+            if (!old_fits && !new_fits) begin
+              fail($sformatf("disp_ready low at %0d, %0d cycles after the group taken at %0d, whose gap is %s cycles, with nothing else holding it",
+                             cycle, k, gap_take, gap_lengths()));
+              gap_take = NEVER;
+              gap_exact = 0;
+            end else begin
+              gap_maybe_old = old_fits;
+              gap_maybe_new = new_fits;
+              throttle_place();
+            end
+          end else if (!old_fits && !new_fits)
+            gap_take = NEVER;
+        end
+      end else if (gap_exact && !ready) begin
+        fail($sformatf("disp_ready low at %0d with no gap running and nothing else holding it", cycle));
+        gap_exact = 0;
+      end
+
+      if (taken) begin
+        gap_take = cycle;
+        gap_take_write = gap_write;
+        gap_length_old = gap_old;
+        gap_length_new = gap_new;
+        gap_maybe_old = (cycle <= switch_high);
+        gap_maybe_new = (cycle > switch_low);
+        gap_placing = gap_maybe_old && gap_maybe_new && gap_old != gap_new;
+      end
     endfunction
 
     function int max2(int a, int b);
