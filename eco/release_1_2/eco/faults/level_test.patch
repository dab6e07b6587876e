deliberate test bug: the abort looks at the level of the sample-memory reset, not its assertion
during the job, so a job taken while rst_smem_n is held low skips the drop of its passes.
Apply with patch -p1 from the project root. The reset_smem run of the bench must fail (its held-reset part).

--- a/build/eco2/src/rtl/seq.sv
+++ b/build/eco2/src/rtl/seq.sv
@@ -173,7 +173,7 @@
     if (reset) begin
       smem_reset_at_abort <= 1'b0;
     end else begin
-      smem_reset_at_abort <= smem_reset_rise & (state_next == ABORT);
+      smem_reset_at_abort <= smem_in_reset & (state_next == ABORT);
     end
   end
 
@@ -294,7 +294,7 @@
       // this one: the drop would wait for a pass that the reset sample memory never sends.
       ABORT: begin
         if ((error_code != ERROR_SMEM_RESET) && (passes_due != 3'd0)
-            && !smem_reset_rise && !smem_reset_at_abort) begin
+            && !smem_in_reset && !smem_reset_at_abort) begin
           issue_drop = 1'b1;
           state_next = DROP;
         end else begin
