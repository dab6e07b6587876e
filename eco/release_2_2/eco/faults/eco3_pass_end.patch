deliberate test bug: a plausible wrong fix whose window closes when step 2's pass ends rather than when its
decode has read the table, so a write that waits through the pass lands during the decode. Apply with
patch -p1 from the project root; the tables run of the bench must fail (its table_window parts).

--- a/build/eco3/src/rtl/seq.sv
+++ b/build/eco3/src/rtl/seq.sv
@@ -454,7 +454,7 @@
   // which is when its result packet or the job's error packet has been taken. A bad command
   // selects no step and expects no pass, so it opens no window, whatever steps_left and
   // job_bank an earlier job left behind.
-  assign table_window = (job_busy & step_select[1]) | (pass_expected & steps_left[1]);
+  assign table_window = pass_expected & steps_left[1];
 
   // Pulses to the units
   always_ff @(posedge clk) begin
