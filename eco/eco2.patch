diff --git a/rtl/seq.sv b/rtl/seq.sv
index c1d4e70..23825e0 100644
--- a/rtl/seq.sv
+++ b/rtl/seq.sv
@@ -120,6 +120,7 @@ module seq (
   logic       pass_expected;
   logic       smem_reset_seen;
   logic       smem_reset_rise;
+  logic       smem_reset_at_abort;
   logic       error_pending;
   logic [2:0] passes_due;
 
@@ -164,6 +165,18 @@ module seq (
 
   assign smem_reset_rise = smem_in_reset & ~smem_reset_seen;
 
+  // A reset that begins in the cycle that aborts a job is kept for the ABORT
+  // cycle after it. A sample memory that has been reset sends no more of the
+  // job's passes, so ABORT then drops nothing and sends the error packet, which
+  // keeps the first error's code and step.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      smem_reset_at_abort <= 1'b0;
+    end else begin
+      smem_reset_at_abort <= smem_reset_rise & (state_next == ABORT);
+    end
+  end
+
   // Errors, in order of priority
   always_comb begin
     error_found = 1'b1;
@@ -277,8 +290,11 @@ module seq (
       end
 
       // Error 4 drops nothing: the FIFO has been emptied and the sample memory starts afresh.
+      // Nor does a job whose sample memory was reset in the cycle that aborted it or in
+      // this one: the drop would wait for a pass that the reset sample memory never sends.
       ABORT: begin
-        if ((error_code != ERROR_SMEM_RESET) && (passes_due != 3'd0)) begin
+        if ((error_code != ERROR_SMEM_RESET) && (passes_due != 3'd0)
+            && !smem_reset_rise && !smem_reset_at_abort) begin
           issue_drop = 1'b1;
           state_next = DROP;
         end else begin
