diff --git a/rtl/cmd_if.sv b/rtl/cmd_if.sv
index a5c1929..5180606 100644
--- a/rtl/cmd_if.sv
+++ b/rtl/cmd_if.sv
@@ -23,6 +23,7 @@ module cmd_if (
 
   output logic [3:0]  step1_shift,
   output logic [4:0]  step3_shift,
+  output logic [15:0] step1_floor,
 
   output logic        table_write,
   output logic [6:0]  table_address,
@@ -36,6 +37,7 @@ module cmd_if (
 
   localparam logic [7:0] ADDRESS_STEP1_SHIFT = 8'h00;
   localparam logic [7:0] ADDRESS_STEP3_SHIFT = 8'h01;
+  localparam logic [7:0] ADDRESS_STEP1_FLOOR = 8'h02;
 
   typedef enum logic [2:0] {
     HEADER,
@@ -140,6 +142,7 @@ module cmd_if (
       command_word <= 32'd0;
       step1_shift <= 4'd4;
       step3_shift <= 5'd0;
+      step1_floor <= 16'd0;
       table_write <= 1'b0;
     end else begin
       command_start <= 1'b0;
@@ -186,6 +189,9 @@ module cmd_if (
             end else if (address == ADDRESS_STEP3_SHIFT) begin
               step3_shift <= head_data[4:0];
               state <= HEADER;
+            end else if (address == ADDRESS_STEP1_FLOOR) begin
+              step1_floor <= head_data[15:0];
+              state <= HEADER;
             end else begin
               state <= REPORT;
             end
diff --git a/rtl/peak_list.sv b/rtl/peak_list.sv
index eabc637..36c0130 100644
--- a/rtl/peak_list.sv
+++ b/rtl/peak_list.sv
@@ -1,7 +1,8 @@
 // Eight best local maxima of the slot profile.
 // The profile arrives one position per cycle as P(5119), P(0) to P(5119) and
 // P(0) again, so every position is seen between its two circular neighbours.
-// A position at least as large as both is a candidate. The candidate is
+// A position at least as large as both and at least the floor is a candidate.
+// The floor is a register that only changes between jobs. The candidate is
 // compared with all eight entries at once and inserted by a shift before the
 // first entry that is strictly smaller, so equal energies keep scan order.
 
@@ -11,6 +12,7 @@ module peak_list (
   input  logic                clear,
   input  logic                value_valid,
   input  logic [15:0]         value,
+  input  logic [15:0]         floor,
   output logic                done,
   output logic [7:0]          entry_valid,
   output logic [7:0][12:0]    entry_position,
@@ -70,7 +72,7 @@ module peak_list (
         position <= position + 13'd1;
       end
     end
-    candidate_peak <= middle >= previous && middle >= input_value;
+    candidate_peak <= middle >= previous && middle >= input_value && middle >= floor;
     candidate_last <= position == 13'(PROFILE_POSITIONS - 1);
     candidate_energy <= middle;
     candidate_position <= position;
diff --git a/rtl/seq.sv b/rtl/seq.sv
index d460e28..c1d4e70 100644
--- a/rtl/seq.sv
+++ b/rtl/seq.sv
@@ -7,8 +7,9 @@
 // begins. An error aborts the step and any pass in flight and ends the job
 // with an error packet. After a short pass or a step-3 window that fits
 // nowhere, the passes that the job still expects are taken and dropped first,
-// so that the next job starts on its own passes. A bad command gets an error
-// packet and nothing else.
+// so that the next job starts on its own passes. A job whose own step 1 leaves
+// the peak list empty ends the same way after its peaks packet when it still
+// asks for step 2 or 3. A bad command gets an error packet and nothing else.
 
 module seq (
   input  logic             clk,
@@ -89,6 +90,7 @@ module seq (
   localparam logic [2:0] ERROR_PASS_EARLY  = 3'd2;
   localparam logic [2:0] ERROR_NO_WINDOW   = 3'd3;
   localparam logic [2:0] ERROR_SMEM_RESET  = 3'd4;
+  localparam logic [2:0] ERROR_NO_PEAK     = 3'd5;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -136,6 +138,8 @@ module seq (
   logic       issue_error;
   logic       issue_bad;
   logic       issue_drop;
+  logic       issue_no_peak;
+  logic       no_peak;
   logic       job_accept;
   logic [1:0] step_count;
 
@@ -144,6 +148,8 @@ module seq (
   assign pass_complete = (dist_finished | dist_pass_done) & (unit_finished | unit_pass_done);
   assign last_pass = ((steps_left & ~step_select) == 3'd0) & (antenna == dual);
   assign step_count = 2'(command_word[0]) + 2'(command_word[1]) + 2'(command_word[2]);
+  // The list is sorted, so it is empty when its first entry is not valid
+  assign no_peak = step_select[0] & ~peak_valid[0];
 
   // Only a reset that begins during the job counts. The FIFO is emptied by it,
   // so a job that starts while the sample memory is still in reset gets a
@@ -183,6 +189,7 @@ module seq (
     issue_error = 1'b0;
     issue_bad = 1'b0;
     issue_drop = 1'b0;
+    issue_no_peak = 1'b0;
     job_accept = 1'b0;
 
     case (state)
@@ -257,6 +264,9 @@ module seq (
           if (error_pending || error_found) begin
             issue_error = 1'b1;
             state_next = ERROR_WAIT;
+          end else if ((steps_left != 3'd0) && no_peak) begin
+            issue_no_peak = 1'b1;
+            state_next = ABORT;
           end else if (steps_left != 3'd0) begin
             step_select_next = steps_left & (~steps_left + 3'd1);
             state_next = GATE_OPEN;
@@ -409,6 +419,10 @@ module seq (
       if (issue_abort || ((state == PACKET_WAIT) && error_found && !error_pending)) begin
         error_code <= error_cause;
         error_step <= {step_select[2] | step_select[1], step_select[2] | step_select[0]};
+      end else if (issue_no_peak) begin
+        // The step that would have run next: 2 when the job asks for it, else 3
+        error_code <= ERROR_NO_PEAK;
+        error_step <= {1'b1, ~steps_left[1]};
       end
 
       if (state_next == IDLE) begin
diff --git a/rtl/srch.sv b/rtl/srch.sv
index 5986570..e969ff7 100644
--- a/rtl/srch.sv
+++ b/rtl/srch.sv
@@ -123,6 +123,7 @@ module srch #(
   logic [31:0] command_word;
   logic [3:0]  step1_shift;
   logic [4:0]  step3_shift;
+  logic [15:0] step1_floor;
   logic        table_write;
   logic [6:0]  table_address;
   logic [63:0] table_data;
@@ -141,6 +142,7 @@ module srch #(
     .command_word  (command_word),
     .step1_shift   (step1_shift),
     .step3_shift   (step3_shift),
+    .step1_floor   (step1_floor),
     .table_write   (table_write),
     .table_address (table_address),
     .table_data    (table_data),
@@ -314,6 +316,7 @@ module srch #(
     .clk           (clk_step1),
     .reset         (srch_reset),
     .cfg_shift     (step1_shift),
+    .cfg_floor     (step1_floor),
     .pass_start    (step1_pass_start),
     .first_pass    (pass_first),
     .slots         (job_slots),
diff --git a/rtl/step1.sv b/rtl/step1.sv
index e966ca2..e8021ec 100644
--- a/rtl/step1.sv
+++ b/rtl/step1.sv
@@ -4,6 +4,7 @@ module step1 (
   input  logic              clk,
   input  logic              reset,
   input  logic [3:0]        cfg_shift,
+  input  logic [15:0]       cfg_floor,
 
   input  logic              pass_start,
   input  logic              first_pass,
@@ -137,6 +138,7 @@ module step1 (
     .clear         (scan),
     .value_valid   (scan_valid),
     .value         (scan_energy),
+    .floor         (cfg_floor),
     .done          (scan_done),
     .entry_valid   (peak_valid),
     .entry_position(peak_position),
