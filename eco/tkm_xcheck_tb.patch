--- a/tb/tkm_xcheck_tb.sv
+++ b/tb/tkm_xcheck_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] STATUS = 12'h004;
   localparam logic [11:0] WEIGHT_LO = 12'h010;
   localparam logic [31:0] WEIGHT_VALUE = 32'h5AC3_0F96;
+  localparam logic [31:0] REVISION_ONLY = 32'h1000_0000;
 
   // PORTS
   logic         core_clk = 1'b0;
@@ -173,8 +174,8 @@
 
     phase = "read STATUS";
     apb_access(1'b0, STATUS, '0, read_data, error);
-    if (error !== 1'b0 || read_data !== 32'h0) begin
-      $display("XCHECK STATUS read 0x%08h with apb_pslverr %b, expected 0", read_data, error);
+    if (error !== 1'b0 || read_data !== REVISION_ONLY) begin
+      $display("XCHECK STATUS read 0x%08h with apb_pslverr %b, expected 0x%08h", read_data, error, REVISION_ONLY);
       errors++;
     end else begin
       $display("XCHECK STATUS read 0x%08h", read_data);
