// Four-state reset check of srch: power-up and a clk_srch reset in step 3

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SRCH_HALF_PERIOD = 0.465;
  localparam real SMEM_HALF_PERIOD = 0.651;
  localparam real SMEM_PHASE = 0.377;
  localparam int  PASS_BEATS = 2 * 640 + 64;
  localparam int  EXPECTED_WORDS = 64;
  localparam int  SHOWN_ERRORS = 12;
  localparam int  CYCLE_COUNT_TOLERANCE = 16;
  localparam int  DRAIN_DELAY = 20;
  localparam int  RESET_CYCLES = 5;
  localparam longint CYCLE_LIMIT = 60000;

  // Step 3 alone on two slots, M = 2 periods of 512 chips, tag 6. With the
  // peak list empty after reset the window starts at burst slot 1, so the
  // first copy and drain fall in the middle of the pass.
  localparam logic [31:0] STEP3_JOB = 32'h1620_1004;

  // Bad command of type 0, answered by error 1 with tag 0
  localparam logic [31:0] BAD_COMMAND = 32'h0000_0000;
  localparam logic [32:0] BAD_COMMAND_ERROR = {1'b1, 32'hf000_0001};

  // Clocks
  logic clk_srch = 1'b0;
  logic clk_smem = 1'b0;

  always #(SRCH_HALF_PERIOD) clk_srch = ~clk_srch;

  initial begin
    #(SMEM_PHASE);
    forever #(SMEM_HALF_PERIOD) clk_smem = ~clk_smem;
  end

  // Design, every input unknown until the power-up reset
  logic        rst_srch_n;
  logic        rst_smem_n;
  logic [63:0] smem_tdata;
  logic        smem_tvalid;
  logic        smem_tlast;
  logic        smem_tready;
  logic [31:0] cmd_data;
  logic        cmd_valid;
  logic        cmd_last;
  logic        cmd_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready;
  logic [15:0] scan_out;

  srch dut (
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
    .res_ready   (res_ready),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // Case files
  logic [63:0] burst [PASS_BEATS];
  logic [35:0] case_commands [4];
  logic [35:0] case_expected [EXPECTED_WORDS];
  int          expected_total;

  initial begin
    $readmemh("tests/cases/step1/burst0.hex", burst);
    $readmemh("tests/cases/step1/commands.hex", case_commands);
    $readmemh("tests/cases/step1/expected.hex", case_expected);
    // Only the first job's peaks packet, which ends in the first word with last set
    expected_total = 0;
    while (expected_total < EXPECTED_WORDS && case_expected[expected_total] !== 36'hf_ffff_ffff
           && (expected_total == 0 || !case_expected[expected_total - 1][32]))
      expected_total++;
  end

  // Error count
  int    errors = 0;
  string phase = "power-up";

  initial $timeformat(-9, 3, " ns", 12);

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $error("%t: %s", $realtime, message);
  endfunction

  // Sample memory
  // The same 1,344-beat pass is replayed without a break, so a pass that a
  // reset cuts short is followed by a whole one.
  logic source_enable = 1'b0;
  int   source_beat = 0;
  int   beats_taken = 0;

  always @(posedge clk_smem) begin
    if (source_enable) begin
      if (smem_tvalid === 1'b1 && smem_tready === 1'b1)
        beats_taken <= beats_taken + 1;
      if (smem_tvalid !== 1'b1 || smem_tready === 1'b1) begin
        smem_tvalid <= 1'b1;
        smem_tdata <= burst[source_beat];
        smem_tlast <= (source_beat == PASS_BEATS - 1);
        source_beat <= (source_beat == PASS_BEATS - 1) ? 0 : source_beat + 1;
      end
    end
  end

  // Command host
  logic        command_enable = 1'b0;
  logic [32:0] command_queue [$];

  always @(posedge clk_srch) begin
    if (command_enable && (cmd_valid !== 1'b1 || cmd_ready === 1'b1)) begin
      if (command_queue.size() > 0) begin
        {cmd_last, cmd_data} <= command_queue.pop_front();
        cmd_valid <= 1'b1;
      end else begin
        cmd_valid <= 1'b0;
        cmd_last <= 1'b0;
      end
    end
  end

  // Search DSP
  logic [32:0] received [$];

  always @(posedge clk_srch) begin
    if (res_valid === 1'b1 && res_ready === 1'b1)
      received.push_back({res_last, res_data});
  end

  // Unknown and reset checks
  // Outputs are read at the falling edges, half a cycle away from any change.
  logic srch_checking = 1'b0;
  logic smem_checking = 1'b0;

  always @(negedge clk_srch) begin
    if (srch_checking) begin
      if ($isunknown({cmd_ready, res_valid, res_last}))
        fail($sformatf("unknown control output: cmd_ready %b res_valid %b res_last %b",
                       cmd_ready, res_valid, res_last));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("unknown res_data %h with res_valid", res_data));
      if (rst_srch_n === 1'b0 && (cmd_ready !== 1'b0 || res_valid !== 1'b0))
        fail("cmd_ready or res_valid high during the clk_srch reset");
      if ($isunknown({dut.gate_step1, dut.gate_step2, dut.gate_step3}))
        fail($sformatf("unknown clock gate enable: %b%b%b",
                       dut.gate_step1, dut.gate_step2, dut.gate_step3));
    end
  end

  always @(negedge clk_smem) begin
    if (smem_checking) begin
      if ($isunknown(smem_tready))
        fail("unknown smem_tready");
      if (rst_smem_n === 1'b0 && smem_tready !== 1'b0)
        fail("smem_tready high during the clk_smem reset");
    end
  end

  // Watchdog
  longint cycles = 0;

  always @(posedge clk_srch) begin
    cycles <= cycles + 1;
    if (cycles == CYCLE_LIMIT) begin
      fail($sformatf("stuck in the %s phase after %0d clk_srch cycles", phase, CYCLE_LIMIT));
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("xcheck: %0d result words, %0d beats taken, %0d clk_srch cycles",
             received.size(), beats_taken, cycles);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  // Result comparison
  // Word 1 of the peaks packet, the step-1 cycle count, follows the pacing of
  // the FIFO and is held only near the case's ideal figure.
  task automatic compare_step1_results();
    for (int index = 0; index < expected_total; index++) begin
      logic [32:0] expected;
      logic [32:0] actual;

      expected = case_expected[index][32:0];
      actual = received[index];
      if (index == 1) begin
        int difference;

        difference = int'(actual[15:0]) - int'(expected[15:0]);
        if ($isunknown(actual) || actual[32:16] !== expected[32:16] ||
            difference > CYCLE_COUNT_TOLERANCE || difference < -CYCLE_COUNT_TOLERANCE)
          fail($sformatf("peaks word 1: %h, expected near %h", actual, expected));
      end else if (actual !== expected) begin
        fail($sformatf("result word %0d: %h, expected %h", index, actual, expected));
      end
    end
  endtask

  task automatic wait_for_words(int count);
    while (received.size() < count)
      @(posedge clk_srch);
  endtask

  // Sequence
  initial begin
    $display("xcheck: power-up with every register and input unknown");
    repeat (4) @(posedge clk_srch);

    // Power-up reset
    #0.2;
    rst_srch_n = 1'b0;
    rst_smem_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = '0;
    res_ready = 1'b1;
    smem_tvalid = 1'b0;
    smem_tlast = 1'b0;
    smem_tdata = '0;
    repeat (2) @(negedge clk_srch);
    srch_checking = 1'b1;
    smem_checking = 1'b1;
    repeat (8) @(posedge clk_srch);
    #0.2;
    rst_smem_n = 1'b1;
    #0.3;
    rst_srch_n = 1'b1;

    // Step-3 job, reset in the middle of its first drain
    phase = "step-3 job";
    source_enable = 1'b1;
    command_enable = 1'b1;
    command_queue.push_back({1'b1, STEP3_JOB});
    wait (dut.u_step3.u_energy.drain_busy === 1'b1);
    repeat (DRAIN_DELAY) @(posedge clk_srch);
    if (dut.gate_step3 !== 1'b1 || received.size() != 0)
      fail("the clk_srch reset does not fall in step 3");
    $display("xcheck: rst_srch_n asserted at %t, %0d beats taken", $realtime, beats_taken);
    #0.3;
    rst_srch_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_srch);
    #0.3;
    rst_srch_n = 1'b1;

    // Step-1 job from the first cycle after the reset, then a bad command
    phase = "step-1 job";
    command_queue.push_back(case_commands[0][32:0]);
    wait_for_words(expected_total);
    phase = "bad command";
    command_queue.push_back({1'b1, BAD_COMMAND});
    wait_for_words(expected_total + 1);
    repeat (20) @(posedge clk_srch);

    if (received.size() != expected_total + 1) begin
      fail($sformatf("%0d result words, expected %0d", received.size(), expected_total + 1));
    end else begin
      compare_step1_results();
      if (received[expected_total] !== BAD_COMMAND_ERROR)
        fail($sformatf("bad command answered by %h, expected %h",
                       received[expected_total], BAD_COMMAND_ERROR));
    end
    finish_run();
  end

endmodule
