// Probe of a known defect: rst_smem_n swept across the error-2 abort of a two-antenna step-1 job
`timescale 1ns/10fs

module top_probe_tb;

  localparam real SMEM_NOMINAL_PERIOD = 1.302;
  localparam int  SMEM_PATTERN_CYCLES = 5;

  // +period_ns sets clk_srch, and clk_smem runs at the fifth of it nearest 1.302 ns, as in the
  // testbench: 7/5 of 0.93 ns and 8/5 of 0.8138 ns
  real  srch_period;
  real  smem_period;
  logic clk_srch = 1'b0;
  logic clk_smem = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", srch_period)) srch_period = 0.93;
    smem_period = $rtoi(SMEM_PATTERN_CYCLES * SMEM_NOMINAL_PERIOD / srch_period + 0.5) * srch_period / SMEM_PATTERN_CYCLES;
    if (smem_period > 1.001 * SMEM_NOMINAL_PERIOD || smem_period < 0.999 * SMEM_NOMINAL_PERIOD) begin
      $display("PROBE FAIL: no fifth of +period_ns=%0.5f gives clk_smem near %0.3f ns", srch_period, SMEM_NOMINAL_PERIOD);
      $finish;
    end
    fork
      forever #(srch_period / 2) clk_srch = ~clk_srch;
      begin
        #0.37;
        forever #(smem_period / 2) clk_smem = ~clk_smem;
      end
    join_none
  end

  logic        rst_srch_n = 1'b0;
  logic        rst_smem_n = 1'b0;
  logic [63:0] smem_tdata = '0;
  logic        smem_tvalid = 1'b0;
  logic        smem_tlast = 1'b0;
  logic        smem_tready;
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_last = 1'b0;
  logic        cmd_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic [15:0] scan_out;

  srch u_srch (
    .clk_smem    (clk_smem),
    .rst_smem_n  (rst_smem_n),
    .smem_tdata  (smem_tdata),
    .smem_tvalid (smem_tvalid),
    .smem_tlast  (smem_tlast),
    .smem_tready (smem_tready),
    .clk_srch    (clk_srch),
    .rst_srch_n  (rst_srch_n),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_last    (cmd_last),
    .cmd_ready   (cmd_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (1'b1),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // sample memory: beats_to_send beats, tlast on the last
  int  beats_to_send = 0;
  real tlast_time = 0.0;
  bit  tlast_taken = 1'b0;
  always @(posedge clk_smem) begin
    if (smem_tvalid && smem_tready) begin
      if (smem_tlast) begin
        tlast_time = $realtime;
        tlast_taken = 1'b1;
      end
      beats_to_send <= beats_to_send - 1;
    end
  end
  always @(*) begin
    smem_tvalid = beats_to_send > 0;
    smem_tlast = beats_to_send == 1;
    smem_tdata = 64'(beats_to_send);
  end

  // results
  int         error_packets = 0;
  logic [3:0] last_error_code;
  logic [3:0] last_error_step;
  always @(posedge clk_srch) begin
    if (res_valid && res_data[31:28] == 4'hf && res_last) begin
      error_packets <= error_packets + 1;
      last_error_code <= res_data[3:0];
      last_error_step <= res_data[7:4];
    end
  end

  // where the synchronized rise lands, seen inside the sequencer
  // first rise of each job only; "PASS_WAIT+error2" is a rise in the cycle that issues the abort for
  // error 2, "PASS_WAIT+error4" one that causes the abort itself
  string rise_state;
  always @(posedge clk_srch) begin
    if (u_srch.u_seq.smem_reset_rise && rise_state == "none")
      rise_state = {u_srch.u_seq.state.name(),
                    u_srch.u_seq.issue_abort ? $sformatf("+error%0d", u_srch.u_seq.error_cause) : ""};
  end

  // seq and distributor around the abort
  bit tracing = 1'b0;
  int srch_cycle = 0;
  always @(posedge clk_srch) begin
    srch_cycle <= srch_cycle + 1;
    if (tracing)
      $display("    %6d %-11s early %b in_reset %b rise %b | abort %b drop %b error %b | start %b drop %b abort %b | run %b dropping %b | fifo_valid %b",
               srch_cycle, u_srch.u_seq.state.name(), u_srch.dist_pass_early, u_srch.smem_in_reset,
               u_srch.u_seq.smem_reset_rise, u_srch.u_seq.issue_abort, u_srch.u_seq.issue_drop,
               u_srch.u_seq.issue_error, u_srch.dist_pass_start, u_srch.dist_pass_drop,
               u_srch.dist_pass_abort, u_srch.u_sample_dist.pass_run, u_srch.u_sample_dist.pass_dropping,
               u_srch.fifo_valid);
  end

  task automatic send_command(logic [31:0] word);
    @(posedge clk_srch);
    #0.1;
    cmd_data = word;
    cmd_valid = 1'b1;
    cmd_last = 1'b1;
    @(posedge clk_srch iff cmd_ready);
    #0.1;
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
  endtask

  task automatic pulse_smem_reset();
    rst_smem_n = 1'b0;
    #8;
    rst_smem_n = 1'b1;
  endtask

  int sweep_count;
  real sweep_start;
  real sweep_step;
  int hang_count = 0;
  int abort_hits = 0;
  int drop_hits = 0;
  int early_hits = 0;
  int hang_abort = 0;
  int hang_early = 0;
  real trace_delay = -1.0;

  initial begin
    int   packets_before;
    int   waited;
    real  delay;
    logic [31:0] job_word;

    if (!$value$plusargs("count=%d", sweep_count)) sweep_count = 100;
    if (!$value$plusargs("start=%f", sweep_start)) sweep_start = 2.0;
    if (!$value$plusargs("step=%f", sweep_step)) sweep_step = 0.13;
    void'($value$plusargs("trace=%f", trace_delay));

    #20;
    rst_srch_n = 1'b1;
    rst_smem_n = 1'b1;
    repeat (100) @(posedge clk_srch);

    for (int index = 0; index < sweep_count; index++) begin
      delay = sweep_start + index * sweep_step;
      // type 1, tag, periods 1, slots 1, dual, step 1
      job_word = {4'h1, 4'(index), 4'd1, 1'b0, 1'b0, 3'd0, 4'd1, 1'b1, 7'd0, 3'b001};
      packets_before = error_packets;
      rise_state = "none";
      tlast_taken = 1'b0;
      send_command(job_word);

      // a short first pass: 10 beats instead of 704 (error 2)
      @(posedge clk_smem);
      #0.1;
      beats_to_send = 10;
      wait (tlast_taken);
      tracing = (delay > trace_delay - 0.001) && (delay < trace_delay + 0.001);
      #(delay);
      pulse_smem_reset();

      waited = 0;
      while (error_packets == packets_before && waited < 12000) begin
        if (waited == 12) tracing = 1'b0;
        @(posedge clk_srch);
        waited++;
      end
      tracing = 1'b0;
      if (error_packets == packets_before) begin
        hang_count++;
        if (rise_state == "ABORT") hang_abort++;
        if (rise_state == "PASS_WAIT+error2") hang_early++;
        $display("delay %6.3f ns: rise in %-11s HANG (state %s after 12,000 cycles)", delay, rise_state,
                 u_srch.u_seq.state.name());
        pulse_smem_reset();
        wait (error_packets != packets_before);
        $display("                 released by a second rst_smem_n pulse: error %0d step %0d",
                 last_error_code, last_error_step);
      end else begin
        $display("delay %6.3f ns: rise in %-11s error %0d step %0d after %0d cycles", delay, rise_state,
                 last_error_code, last_error_step, waited);
      end
      if (rise_state == "ABORT") abort_hits++;
      if (rise_state == "DROP") drop_hits++;
      if (rise_state == "PASS_WAIT+error2") early_hits++;

      wait (!u_srch.job_busy);
      repeat (60) @(posedge clk_srch);
    end

    $display("TOP SWEEP: %0d delays, rise with the abort %0d (hung %0d), in ABORT %0d (hung %0d), in DROP %0d, hangs %0d",
             sweep_count, early_hits, hang_early, abort_hits, hang_abort, drop_hits, hang_count);
    if (hang_count) $display("PROBE FAIL: %0d of %0d delays left the job waiting", hang_count, sweep_count);
    else $display("PROBE PASS");
    $finish;
  end

endmodule
