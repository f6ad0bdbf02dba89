--- a/tb/niwot_toc_tb.sv
+++ b/tb/niwot_toc_tb.sv
@@ -42,6 +42,13 @@
   localparam logic [7:0] CMD_CAPTURE_CLEAR = 8'h10;
   localparam logic [7:0] CMD_STOPPED_RESET = 8'h11;
 
+  localparam logic [2:0] RESPONSE_EXACT = 3'd0;
+  localparam logic [2:0] RESPONSE_RELATIVE = 3'd1;
+  localparam logic [2:0] RESPONSE_CAPTURE = 3'd2;
+  localparam logic [2:0] RESPONSE_TALLY = 3'd3;
+  localparam logic [2:0] RESPONSE_TOTAL = 3'd4;
+  localparam logic [2:0] RESPONSE_AT_MOST = 3'd5;
+
   // ports of the block
   logic cclk;
   logic pclk;
@@ -105,6 +112,7 @@
   );
 
   string test_name;
+  string case_folder;
   bit clocks_running = 1'b0;
   logic [95:0] script [SCRIPT_DEPTH];
   real cclk_period;
@@ -175,9 +183,11 @@
   logic [3:0] response_address [RESPONSE_DEPTH];
   logic [23:0] response_value [RESPONSE_DEPTH];
   logic [23:0] response_care [RESPONSE_DEPTH];
-  logic [1:0] response_mode [RESPONSE_DEPTH];
+  logic [2:0] response_mode [RESPONSE_DEPTH];
+  bit response_clear [RESPONSE_DEPTH];
   int response_head;
   int response_tail;
+  longint drop_tally [2];
 
   // reset monitors
   bit pclk_low_prev;
@@ -272,6 +282,7 @@
 
   task automatic take_response(input logic [31:0] data);
     logic [15:0] expected;
+    longint total;
     int slot;
     if (response_head == response_tail) begin
       fail($sformatf("register response %08h with no read outstanding", data));
@@ -283,19 +294,38 @@
       fail($sformatf("register response %08h, expected address %0d", data, response_address[slot]));
       return;
     end
-    if (response_mode[slot] == 2'd2) begin
+    if (response_mode[slot] == RESPONSE_CAPTURE) begin
       sequence_base = data[15:0];
       seen_count = 0;
       offset_max = -1;
       return;
     end
-    if (response_mode[slot] == 2'd1) begin
+    if (response_mode[slot] == RESPONSE_RELATIVE) begin
       expected = sequence_base + response_value[slot][15:0];
       if (data[23:0] != {8'd0, expected})
         fail($sformatf("sequence register reads %0d, expected %0d (base %0d + %0d)", data[23:0], expected,
                        sequence_base, response_value[slot][15:0]));
       return;
     end
+    if (response_mode[slot] == RESPONSE_TALLY) begin
+      drop_tally[response_address[slot][0]] += longint'(data[23:0]);
+      return;
+    end
+    if (response_mode[slot] == RESPONSE_TOTAL) begin
+      total = drop_tally[response_address[slot][0]] + longint'(data[23:0]);
+      if (total != longint'(response_value[slot]))
+        fail($sformatf("register %0d reads %0d after read and clear responses of %0d in all, %0d drops counted, %0d sent",
+                       response_address[slot], data[23:0], drop_tally[response_address[slot][0]], total,
+                       response_value[slot]));
+      if (response_clear[slot]) drop_tally[response_address[slot][0]] = 0;
+      return;
+    end
+    if (response_mode[slot] == RESPONSE_AT_MOST) begin
+      if (data[23:0] > response_value[slot])
+        fail($sformatf("register %0d reads %06h, expected at most %06h", response_address[slot], data[23:0],
+                       response_value[slot]));
+      return;
+    end
     if ((data[23:0] & response_care[slot]) != (response_value[slot] & response_care[slot]))
       fail($sformatf("register %0d reads %06h, expected %06h", response_address[slot], data[23:0],
                      response_value[slot]));
@@ -560,6 +590,8 @@
     seen_count = 0;
     offset_max = -1;
     response_head = response_tail;
+    drop_tally[0] = 0;
+    drop_tally[1] = 0;
   endtask
 
   // least pclk edge of the return to service after a cclk_rst_n release, from the clock periods
@@ -614,16 +646,26 @@
     end
   endtask
 
+  // a: [3:0] address, [4] relative, [5] capture, [6] read and clear
+  // b: [4:0] upper ID bits, [8] tally, [9] response lost to a port reset, [10] at most
   task automatic read_register(input logic [7:0] a, input logic [15:0] b, input logic [63:0] data);
     logic [63:0] request;
     int slot;
-    request = {3'd4, b[4:0], a[3:0], 4'd2, 48'd0};
-    slot = response_tail % RESPONSE_DEPTH;
-    response_address[slot] = a[3:0];
-    response_value[slot] = data[23:0];
-    response_care[slot] = data[47:24];
-    response_mode[slot] = a[5] ? 2'd2 : (a[4] ? 2'd1 : 2'd0);
-    response_tail++;
+    request = {3'd4, b[4:0], a[3:0], a[6] ? 4'd4 : 4'd2, 48'd0};
+    if (!b[9]) begin
+      slot = response_tail % RESPONSE_DEPTH;
+      response_address[slot] = a[3:0];
+      response_value[slot] = data[23:0];
+      response_care[slot] = data[47:24];
+      response_clear[slot] = a[6];
+      if (a[5]) response_mode[slot] = RESPONSE_CAPTURE;
+      else if (a[4] && a[3:1] == 3'd0) response_mode[slot] = RESPONSE_TOTAL;
+      else if (a[4]) response_mode[slot] = RESPONSE_RELATIVE;
+      else if (b[8]) response_mode[slot] = RESPONSE_TALLY;
+      else if (b[10]) response_mode[slot] = RESPONSE_AT_MOST;
+      else response_mode[slot] = RESPONSE_EXACT;
+      response_tail++;
+    end
     push_record(0, request, 1'b0);
   endtask
 
@@ -1039,7 +1081,8 @@
     scan_in = '0;
     for (int w = 0; w < SCRIPT_DEPTH; w++) script[w] = '0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    path = {"tests/cases/", test_name, ".hex"};
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    path = {case_folder, "/", test_name, ".hex"};
     $readmemh(path, script);
     if (script[0] == 96'd0) begin
       $display("ERROR: no stimulus in %s", path);
