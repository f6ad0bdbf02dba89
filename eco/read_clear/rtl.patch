--- a/rtl/toc_config.sv
+++ b/rtl/toc_config.sv
@@ -18,6 +18,7 @@
 
   localparam logic [3:0] SUB_READ = 4'd2;
   localparam logic [3:0] SUB_WRITE = 4'd3;
+  localparam logic [3:0] SUB_READ_CLEAR = 4'd4;
 
   logic            request_valid;
   logic            request_read;
@@ -26,6 +27,8 @@
   logic [23:0]     request_data;
   logic            write_config;
   logic            write_reserved;
+  logic            clear_config;
+  logic            clear_reserved;
 
   logic [3:0]      config_events;
   logic [3:0]      reserved_events;
@@ -62,15 +65,18 @@
 
   always_ff @(posedge cclk) begin
     if (cfg_valid && cfg_ready) begin
-      request_read <= cfg_record[51:48] == SUB_READ;
-      request_write <= cfg_record[51:48] == SUB_WRITE;
+      // a read and clear sets both flags, the code that a read or a write leaves unused
+      request_read <= (cfg_record[51:48] == SUB_READ) || (cfg_record[51:48] == SUB_READ_CLEAR);
+      request_write <= (cfg_record[51:48] == SUB_WRITE) || (cfg_record[51:48] == SUB_READ_CLEAR);
       request_address <= cfg_record[55:52];
       request_data <= cfg_record[23:0];
     end
   end
 
-  assign write_config = request_valid & request_write & (request_address == 4'd0);
-  assign write_reserved = request_valid & request_write & (request_address == 4'd1);
+  assign write_config = request_valid & request_write & ~request_read & (request_address == 4'd0);
+  assign write_reserved = request_valid & request_write & ~request_read & (request_address == 4'd1);
+  assign clear_config = request_valid & request_write & request_read & (request_address == 4'd0);
+  assign clear_reserved = request_valid & request_write & request_read & (request_address == 4'd1);
 
   // drop event counts
   always_ff @(posedge cclk) begin
@@ -88,12 +94,15 @@
   assign config_sum = {1'b0, config_dropped} + 25'(config_increment);
   assign reserved_sum = {1'b0, reserved_dropped} + 25'(reserved_increment);
 
-  // a register write in the same cycle as drop events wins, and those events are not counted
+  // A register write in the same cycle as drop events wins, and those events are not counted.
+  // A read and clear loads the events of its own cycle, so that none is lost.
   always_ff @(posedge cclk) begin
     if (!c_rst_n) begin
       config_dropped <= '0;
     end else if (write_config) begin
       config_dropped <= request_data;
+    end else if (clear_config) begin
+      config_dropped <= 24'(config_increment);
     end else if (config_sum[24]) begin
       config_dropped <= '1;
     end else begin
@@ -106,6 +115,8 @@
       reserved_dropped <= '0;
     end else if (write_reserved) begin
       reserved_dropped <= request_data;
+    end else if (clear_reserved) begin
+      reserved_dropped <= 24'(reserved_increment);
     end else if (reserved_sum[24]) begin
       reserved_dropped <= '1;
     end else begin
--- a/rtl/toc_ingress.sv
+++ b/rtl/toc_ingress.sv
@@ -137,9 +137,11 @@
   assign is_config = (opcode == 3'd4);
   assign is_reserved = (opcode == 3'd5) || (opcode == 3'd6) || (opcode == 3'd7);
   assign to_staging = is_update || (CONFIG_PORT && is_config && (sub_opcode < 4'd2));
-  assign to_block = CONFIG_PORT && is_config && ((sub_opcode == 4'd2) || (sub_opcode == 4'd3));
+  // register read, register write and register read and clear go to the block
+  assign to_block = CONFIG_PORT && is_config
+                    && ((sub_opcode == 4'd2) || (sub_opcode == 4'd3) || (sub_opcode == 4'd4));
   assign config_drop = !CONFIG_PORT && is_config;
-  assign reserved_drop = is_reserved || (is_config && (sub_opcode >= 4'd4));
+  assign reserved_drop = is_reserved || (is_config && (sub_opcode >= 4'd5));
   assign discard = is_idle || config_drop || reserved_drop;
 
   // fifo pop
