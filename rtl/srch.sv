// WCDMA three-step cell searcher
//
// Samples cross from clk_smem through the FIFO and are handed to the step
// units by the distributor. The command unit parses packets, the sequencer
// runs jobs through steps 1, 2 and 3, each on its own gated clock, and the
// result unit returns one packet per step. The scan chains are stitched in
// the layout, so scan_in is unread here and scan_out is tied low.

module srch #(
  parameter int HYPOTHESES = 8
) (
  input  logic        clk_smem,
  input  logic        rst_smem_n,
  input  logic [63:0] smem_tdata,
  input  logic        smem_tvalid,
  input  logic        smem_tlast,
  output logic        smem_tready,

  input  logic        clk_srch,
  input  logic        rst_srch_n,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  input  logic        cmd_last,
  output logic        cmd_ready,
  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  assign scan_out = 16'd0;

  // Resets
  // clk_srch's reset releases after three edges. A pulse that the step gates' enable flops miss at
  // the first edge still reaches them at the second, and their gates then pass the third edge
  // while the reset holds, so every flop behind a step gate sees at least one edge in reset.
  // The write side of the FIFO also takes rst_srch_n on its own clock, so that the sample port
  // closes as soon as rst_srch_n falls.
  logic srch_reset;
  logic smem_reset;
  logic srch_reset_at_smem;

  reset_sync #(
    .STAGES (3)
  ) u_reset_srch (
    .clk        (clk_srch),
    .reset_n_in (rst_srch_n),
    .reset      (srch_reset)
  );

  reset_sync #(
    .STAGES (2)
  ) u_reset_smem (
    .clk        (clk_smem),
    .reset_n_in (rst_smem_n),
    .reset      (smem_reset)
  );

  reset_sync #(
    .STAGES (2)
  ) u_reset_srch_at_smem (
    .clk        (clk_smem),
    .reset_n_in (rst_srch_n),
    .reset      (srch_reset_at_smem)
  );

  // Samples
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_ready;
  logic        smem_in_reset;

  smem_fifo u_smem_fifo (
    .clk_smem           (clk_smem),
    .test_enable        (scan_en),
    .smem_reset         (smem_reset),
    .srch_reset_at_smem (srch_reset_at_smem),
    .smem_tdata         (smem_tdata),
    .smem_tvalid        (smem_tvalid),
    .smem_tlast         (smem_tlast),
    .smem_tready        (smem_tready),
    .clk_srch           (clk_srch),
    .srch_reset         (srch_reset),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_last          (fifo_last),
    .fifo_ready         (fifo_ready),
    .smem_in_reset      (smem_in_reset)
  );

  logic        dist_pass_start;
  logic        dist_pass_chip_rate;
  logic        dist_pass_drop;
  logic        dist_pass_abort;
  logic        dist_pass_done;
  logic        dist_pass_early;
  logic        dist_pass_dropped;
  logic        quad_valid;
  logic [31:0] quad_data;
  logic        quad_first;
  logic        quad_last;
  logic        chip_valid;
  logic [15:0] chip_data;
  logic        chip_first;
  logic        chip_last;

  logic [3:0]  job_slots;

  sample_dist u_sample_dist (
    .clk            (clk_srch),
    .reset          (srch_reset),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_last      (fifo_last),
    .fifo_ready     (fifo_ready),
    .pass_start     (dist_pass_start),
    .pass_chip_rate (dist_pass_chip_rate),
    .pass_drop      (dist_pass_drop),
    .pass_slots     (job_slots),
    .pass_abort     (dist_pass_abort),
    .pass_done      (dist_pass_done),
    .pass_early     (dist_pass_early),
    .pass_dropped   (dist_pass_dropped),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data),
    .quad_first     (quad_first),
    .quad_last      (quad_last),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .chip_first     (chip_first),
    .chip_last      (chip_last)
  );

  // Commands
  logic        job_busy;
  logic        command_start;
  logic        command_bad;
  logic [31:0] command_word;
  logic [3:0]  step1_shift;
  logic [4:0]  step3_shift;
  logic [15:0] step1_floor;
  logic        table_write;
  logic [6:0]  table_address;
  logic [63:0] table_data;
  logic        table_ready;
  logic        table_window;
  logic        table_hold;

  cmd_if u_cmd_if (
    .clk           (clk_srch),
    .test_enable   (scan_en),
    .reset         (srch_reset),
    .cmd_data      (cmd_data),
    .cmd_valid     (cmd_valid),
    .cmd_last      (cmd_last),
    .cmd_ready     (cmd_ready),
    .job_busy      (job_busy),
    .command_start (command_start),
    .command_bad   (command_bad),
    .command_word  (command_word),
    .step1_shift   (step1_shift),
    .step3_shift   (step3_shift),
    .step1_floor   (step1_floor),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .table_ready   (table_ready)
  );

  // Sequencer
  logic             pass_first;
  logic             job_bank;
  logic             job_long;
  logic [3:0]       job_periods;
  logic [12:0]      position;
  logic [5:0]       setup_group;
  logic [3:0]       setup_frame_slot;
  logic             gate_step1;
  logic             gate_step2;
  logic             gate_step3;

  logic             step1_pass_start;
  logic             step1_abort;
  logic             step1_scan_start;
  logic             step1_pass_done;
  logic             step1_scan_done;
  logic [7:0]       peak_valid;
  logic [7:0][12:0] peak_position;
  logic [7:0][15:0] peak_energy;
  logic [15:0]      update_cycles;

  logic             step2_pass_start;
  logic             step2_abort;
  logic             step2_decode_start;
  logic             step2_pass_done;
  logic             step2_decode_done;
  logic [5:0]       group;
  logic [3:0]       frame_slot;
  logic [31:0]      metric_best;
  logic [31:0]      metric_second;

  logic             step3_setup_start;
  logic             step3_setup_done;
  logic             step3_setup_error;
  logic             step3_pass_start;
  logic             step3_abort;
  logic             step3_pass_done;
  logic             step3_result_start;
  logic             step3_result_done;
  logic [2:0]       code_index;
  logic [4:0]       hypothesis;
  logic [31:0]      energy_best;
  logic [31:0]      energy_second;

  logic             packet_start;
  logic [1:0]       packet_kind;
  logic [3:0]       packet_tag;
  logic [2:0]       error_code;
  logic [1:0]       error_step;
  logic             packet_done;

  seq u_seq (
    .clk                 (clk_srch),
    .reset               (srch_reset),
    .command_start       (command_start),
    .command_bad         (command_bad),
    .command_word        (command_word),
    .job_busy            (job_busy),
    .table_window        (table_window),
    .smem_in_reset       (smem_in_reset),
    .dist_pass_start     (dist_pass_start),
    .dist_pass_chip_rate (dist_pass_chip_rate),
    .dist_pass_drop      (dist_pass_drop),
    .dist_pass_abort     (dist_pass_abort),
    .dist_pass_done      (dist_pass_done),
    .dist_pass_early     (dist_pass_early),
    .dist_pass_dropped   (dist_pass_dropped),
    .pass_first          (pass_first),
    .job_slots           (job_slots),
    .job_bank            (job_bank),
    .job_long            (job_long),
    .job_periods         (job_periods),
    .position            (position),
    .setup_group         (setup_group),
    .setup_frame_slot    (setup_frame_slot),
    .gate_step1          (gate_step1),
    .gate_step2          (gate_step2),
    .gate_step3          (gate_step3),
    .step1_pass_start    (step1_pass_start),
    .step1_abort         (step1_abort),
    .step1_scan_start    (step1_scan_start),
    .step1_pass_done     (step1_pass_done),
    .step1_scan_done     (step1_scan_done),
    .peak_valid          (peak_valid),
    .peak_position       (peak_position),
    .step2_pass_start    (step2_pass_start),
    .step2_abort         (step2_abort),
    .step2_decode_start  (step2_decode_start),
    .step2_pass_done     (step2_pass_done),
    .step2_decode_done   (step2_decode_done),
    .group               (group),
    .frame_slot          (frame_slot),
    .step3_setup_start   (step3_setup_start),
    .step3_pass_start    (step3_pass_start),
    .step3_abort         (step3_abort),
    .step3_result_start  (step3_result_start),
    .step3_setup_done    (step3_setup_done),
    .step3_setup_error   (step3_setup_error),
    .step3_pass_done     (step3_pass_done),
    .step3_result_done   (step3_result_done),
    .packet_start        (packet_start),
    .packet_kind         (packet_kind),
    .packet_tag          (packet_tag),
    .error_code          (error_code),
    .error_step          (error_step),
    .packet_done         (packet_done)
  );

  // Results
  res_if u_res_if (
    .clk           (clk_srch),
    .reset         (srch_reset),
    .packet_start  (packet_start),
    .packet_kind   (packet_kind),
    .packet_tag    (packet_tag),
    .error_code    (error_code),
    .error_step    (error_step),
    .packet_done   (packet_done),
    .update_cycles (update_cycles),
    .peak_valid    (peak_valid),
    .peak_position (peak_position),
    .peak_energy   (peak_energy),
    .group         (group),
    .frame_slot    (frame_slot),
    .metric_best   (metric_best),
    .metric_second (metric_second),
    .code_index    (code_index),
    .hypothesis    (hypothesis),
    .energy_best   (energy_best),
    .energy_second (energy_second),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_ready     (res_ready)
  );

  // Step clocks
  logic clk_step1;
  logic clk_step2;
  logic clk_step3;

  clock_gate u_gate_step1 (
    .clk         (clk_srch),
    .enable      (gate_step1),
    .test_enable (scan_en),
    .gated_clk   (clk_step1)
  );

  clock_gate u_gate_step2 (
    .clk         (clk_srch),
    .enable      (gate_step2),
    .test_enable (scan_en),
    .gated_clk   (clk_step2)
  );

  clock_gate u_gate_step3 (
    .clk         (clk_srch),
    .enable      (gate_step3),
    .test_enable (scan_en),
    .gated_clk   (clk_step3)
  );

  // Steps
  step1 u_step1 (
    .clk           (clk_step1),
    .test_enable   (scan_en),
    .reset         (srch_reset),
    .cfg_shift     (step1_shift),
    .cfg_floor     (step1_floor),
    .pass_start    (step1_pass_start),
    .first_pass    (pass_first),
    .slots         (job_slots),
    .abort         (step1_abort),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_first    (quad_first),
    .quad_last     (quad_last),
    .pass_done     (step1_pass_done),
    .scan_start    (step1_scan_start),
    .scan_done     (step1_scan_done),
    .peak_valid    (peak_valid),
    .peak_position (peak_position),
    .peak_energy   (peak_energy),
    .update_cycles (update_cycles)
  );

  // A table write to the bank of the running job's step 2 waits while that step can still read
  // the table (release 2.2)
  assign table_hold = table_window & (table_address[6] == job_bank);

  step2 u_step2 (
    .clk           (clk_step2),
    .test_enable   (scan_en),
    .reset         (srch_reset),
    .clk_free      (clk_srch),
    .pass_start    (step2_pass_start),
    .first_pass    (pass_first),
    .slots         (job_slots),
    .position      (position),
    .abort         (step2_abort),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_first    (quad_first),
    .quad_last     (quad_last),
    .pass_done     (step2_pass_done),
    .decode_start  (step2_decode_start),
    .bank          (job_bank),
    .decode_done   (step2_decode_done),
    .group         (group),
    .frame_slot    (frame_slot),
    .metric_best   (metric_best),
    .metric_second (metric_second),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .table_hold    (table_hold),
    .table_ready   (table_ready)
  );

  step3 #(
    .HYPOTHESES (HYPOTHESES)
  ) u_step3 (
    .clk           (clk_step3),
    .test_enable   (scan_en),
    .reset         (srch_reset),
    .cfg_shift     (step3_shift),
    .setup_start   (step3_setup_start),
    .group         (setup_group),
    .frame_slot    (setup_frame_slot),
    .position      (position),
    .slots         (job_slots),
    .long          (job_long),
    .periods       (job_periods),
    .setup_done    (step3_setup_done),
    .setup_error   (step3_setup_error),
    .pass_start    (step3_pass_start),
    .first_pass    (pass_first),
    .abort         (step3_abort),
    .chip_valid    (chip_valid),
    .chip_data     (chip_data),
    .chip_first    (chip_first),
    .chip_last     (chip_last),
    .pass_done     (step3_pass_done),
    .result_start  (step3_result_start),
    .result_done   (step3_result_done),
    .code_index    (code_index),
    .hypothesis    (hypothesis),
    .energy_best   (energy_best),
    .energy_second (energy_second)
  );

  // Checks
  no_command_in_reset: assert property (@(posedge clk_srch)
    srch_reset |-> !(cmd_valid && cmd_ready));

  no_result_in_reset: assert property (@(posedge clk_srch)
    srch_reset |-> !(res_valid && res_ready));

  no_sample_in_reset: assert property (@(posedge clk_smem)
    smem_reset |-> !(smem_tvalid && smem_tready));

  no_sample_in_search_reset: assert property (@(posedge clk_smem)
    srch_reset_at_smem |-> !(smem_tvalid && smem_tready));

endmodule
