--- a/rtl/tkm_regs.sv
+++ b/rtl/tkm_regs.sv
@@ -42,6 +42,7 @@
   localparam logic [9:0] WORD_DROPPED_COUNT = 10'd7;
   localparam logic [9:0] WORD_POSTING_COUNT = 10'd8;
   localparam logic [9:0] WORD_CYCLE_COUNT   = 10'd9;
+  localparam logic [3:0] REVISION           = 4'd1;
 
   // APB SIDE
   logic        req;
@@ -131,6 +132,7 @@
   logic        aborted_flag;
   logic        refused_flag;
   logic        saturated_flag;
+  logic        error_flag;
 
   // A status event is also shown in its own cycle, so BUSY never reads low ahead of DONE or ABORTED
   assign done_bit = done_flag | status_done_event;
@@ -154,6 +156,8 @@
         read_value[3] = status_discarding;
         read_value[8] = refused_bit;
         read_value[9] = saturated_bit;
+        read_value[10] = error_flag;
+        read_value[31:28] = REVISION;
       end
       WORD_LANE_MASK: begin
         writable = 1'b1;
@@ -203,6 +207,8 @@
   logic abort_accept;
   logic config_load;
   logic access_error;
+  logic answered_error;
+  logic clear_error;
 
   assign write_access = access & access_write & writable;
   assign start_request = write_access & (access_word == WORD_CTRL) & access_wdata[0] & ~access_wdata[1];
@@ -213,6 +219,8 @@
   assign abort_accept = abort_request & status_busy;
   assign config_load = config_write & ~status_busy;
   assign access_error = ~mapped | (access_write & ~writable) | refused;
+  assign answered_error = request_new & (~armed | access_error);
+  assign clear_error = write_access & (access_word == WORD_CTRL) & access_wdata[2] & ~refused;
 
   // The ack and hold registers have no reset, so an access acknowledged before a core reset still completes
   always_ff @(posedge core_clk) begin
@@ -245,6 +253,18 @@
     end
   end
 
+  // ERROR FLAG
+  // START does not clear it, so an error made while a query was set up is still seen after the query.
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      error_flag <= 1'b0;
+    end else if (answered_error) begin
+      error_flag <= 1'b1;
+    end else if (clear_error) begin
+      error_flag <= 1'b0;
+    end
+  end
+
   // CONTROL PULSES AND STATUS FLAGS
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
