diff --git a/rtl/cfd.sv b/rtl/cfd.sv
index d44a1b8..9621285 100644
--- a/rtl/cfd.sv
+++ b/rtl/cfd.sv
@@ -3,7 +3,8 @@
 // shifts sum the energies of the S measured slots, one energy memory read per cycle. The
 // metrics are compared as they complete, in group then shift order, keeping the first strict
 // maximum and the largest of the others. The group table sits on the free clock so that table
-// writes go on while the step is stopped, and a write waits in any cycle with a decoder read.
+// writes go on while the step is stopped. A write waits in any cycle with a decoder read, and
+// while table_hold says that it goes to the bank that the running job's step 2 has still to read.
 
 module cfd (
   input  logic        clk,
@@ -25,6 +26,7 @@ module cfd (
   input  logic        table_write,
   input  logic [6:0]  table_address,
   input  logic [63:0] table_data,
+  input  logic        table_hold,
   output logic        table_ready
 );
 
@@ -231,12 +233,12 @@ module cfd (
   end
 
   // Group table
-  assign table_ready = !table_read;
+  assign table_ready = !table_read && !table_hold;
 
   sram_128x64 u_group_table (
     .clk        (clk_free),
     .test_enable (test_enable),
-    .enable     (table_read || table_write),
+    .enable     (table_read || (table_write && !table_hold)),
     .write      (!table_read),
     .address    (table_read ? {table_bank, scan_group} : table_address),
     .write_data (table_data),
diff --git a/rtl/seq.sv b/rtl/seq.sv
index 23825e0..e861b62 100644
--- a/rtl/seq.sv
+++ b/rtl/seq.sv
@@ -20,6 +20,7 @@ module seq (
   input  logic             command_bad,
   input  logic [31:0]      command_word,
   output logic             job_busy,
+  output logic             table_window,
 
   // sample distribution
   input  logic             smem_in_reset,
@@ -447,6 +448,14 @@ module seq (
     end
   end
 
+  // Group table window (release 2.2): from the job packet of a job that runs step 2 until that
+  // step can no longer read the table. Before step 2 starts it is open while the job still
+  // expects passes and asks for step 2; once step 2 is selected, until the job moves on from it,
+  // which is when its result packet or the job's error packet has been taken. A bad command
+  // selects no step and expects no pass, so it opens no window, whatever steps_left and
+  // job_bank an earlier job left behind.
+  assign table_window = (job_busy & step_select[1]) | (pass_expected & steps_left[1]);
+
   // Pulses to the units
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/srch.sv b/rtl/srch.sv
index c7fd7b4..42c391d 100644
--- a/rtl/srch.sv
+++ b/rtl/srch.sv
@@ -129,6 +129,8 @@ module srch #(
   logic [6:0]  table_address;
   logic [63:0] table_data;
   logic        table_ready;
+  logic        table_window;
+  logic        table_hold;
 
   cmd_if u_cmd_if (
     .clk           (clk_srch),
@@ -210,6 +212,7 @@ module srch #(
     .command_bad         (command_bad),
     .command_word        (command_word),
     .job_busy            (job_busy),
+    .table_window        (table_window),
     .smem_in_reset       (smem_in_reset),
     .dist_pass_start     (dist_pass_start),
     .dist_pass_chip_rate (dist_pass_chip_rate),
@@ -337,6 +340,10 @@ module srch #(
     .update_cycles (update_cycles)
   );
 
+  // A table write to the bank of the running job's step 2 waits while that step can still read
+  // the table (release 2.2)
+  assign table_hold = table_window & (table_address[6] == job_bank);
+
   step2 u_step2 (
     .clk           (clk_step2),
     .test_enable   (scan_en),
@@ -362,6 +369,7 @@ module srch #(
     .table_write   (table_write),
     .table_address (table_address),
     .table_data    (table_data),
+    .table_hold    (table_hold),
     .table_ready   (table_ready)
   );
 
diff --git a/rtl/step2.sv b/rtl/step2.sv
index d741249..343c0ac 100644
--- a/rtl/step2.sv
+++ b/rtl/step2.sv
@@ -25,6 +25,7 @@ module step2 (
   input  logic        table_write,
   input  logic [6:0]  table_address,
   input  logic [63:0] table_data,
+  input  logic        table_hold,
   output logic        table_ready
 );
 
@@ -73,6 +74,7 @@ module step2 (
     .table_write    (table_write),
     .table_address  (table_address),
     .table_data     (table_data),
+    .table_hold     (table_hold),
     .table_ready    (table_ready)
   );
 
