deliberate test bug: the fix taken out, so the sequencer is release 1.1's. A reset that reaches it
in the cycle that aborts a job, or in the ABORT cycle, starts a drop that never ends.
Apply with patch -p1 from the project root. The reset_smem run of the bench must fail (its sweep part).

--- a/build/eco2/src/rtl/seq.sv
+++ b/build/eco2/src/rtl/seq.sv
@@ -120,7 +120,6 @@
   logic       pass_expected;
   logic       smem_reset_seen;
   logic       smem_reset_rise;
-  logic       smem_reset_at_abort;
   logic       error_pending;
   logic [2:0] passes_due;
 
@@ -165,18 +164,6 @@
 
   assign smem_reset_rise = smem_in_reset & ~smem_reset_seen;
 
-  // A reset that begins in the cycle that aborts a job is kept for the ABORT
-  // cycle after it. A sample memory that has been reset sends no more of the
-  // job's passes, so ABORT then drops nothing and sends the error packet, which
-  // keeps the first error's code and step.
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      smem_reset_at_abort <= 1'b0;
-    end else begin
-      smem_reset_at_abort <= smem_reset_rise & (state_next == ABORT);
-    end
-  end
-
   // Errors, in order of priority
   always_comb begin
     error_found = 1'b1;
@@ -290,11 +277,8 @@
       end
 
       // Error 4 drops nothing: the FIFO has been emptied and the sample memory starts afresh.
-      // Nor does a job whose sample memory was reset in the cycle that aborted it or in
-      // this one: the drop would wait for a pass that the reset sample memory never sends.
       ABORT: begin
-        if ((error_code != ERROR_SMEM_RESET) && (passes_due != 3'd0)
-            && !smem_reset_rise && !smem_reset_at_abort) begin
+        if ((error_code != ERROR_SMEM_RESET) && (passes_due != 3'd0)) begin
           issue_drop = 1'b1;
           state_next = DROP;
         end else begin
