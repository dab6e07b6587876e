// Four-state reset check of srch: power-up, a clk_srch reset in step 3, the shortest one and
// narrow pulses through a delayed reset tree

module xcheck_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam real BASE_PERIOD = 0.93;
  localparam real SMEM_HALF_PERIOD = 0.651;
  localparam real SMEM_PHASE = 0.377;
  localparam int  PASS_BEATS = 2 * 640 + 64;
  localparam int  EXPECTED_WORDS = 64;
  localparam int  SHOWN_ERRORS = 20;
  localparam int  CYCLE_COUNT_TOLERANCE = 16;
  localparam int  DRAIN_DELAY = 20;
  localparam int  RESET_CYCLES = 5;
  localparam longint CYCLE_LIMIT = 60000;
  localparam real SHORT_RESET_DELAY = 0.08;
  localparam real SHORT_RESET_WIDTH = 0.3;
  localparam int  RELEASE_CYCLES_MAX = 4;

  // Step 3 alone on two slots, M = 2 periods of 512 chips, tag 6. With the
  // peak list empty after reset the window starts at burst slot 1, so the
  // first copy and drain fall in the middle of the pass.
  localparam logic [31:0] STEP3_JOB = 32'h1620_1004;

  // Bad command of type 0, answered by error 1 with tag 0
  localparam logic [31:0] BAD_COMMAND = 32'h0000_0000;
  localparam logic [32:0] BAD_COMMAND_ERROR = {1'b1, 32'hf000_0001};

  // Configuration written before the short reset, every value away from its reset value
  localparam logic [3:0]  STEP1_SHIFT_WRITTEN = 4'd9;
  localparam logic [4:0]  STEP3_SHIFT_WRITTEN = 5'd5;
  localparam logic [15:0] STEP1_FLOOR_WRITTEN = 16'd20000;
  localparam logic [3:0]  STEP1_SHIFT_RESET = 4'd4;
  localparam logic [4:0]  STEP3_SHIFT_RESET = 5'd0;
  localparam logic [15:0] STEP1_FLOOR_RESET = 16'd0;

  // Group table entry of bank 1, group 45, which a reset must leave alone
  localparam logic [6:0]  TABLE_ADDRESS = 7'h6d;
  localparam logic [31:0] TABLE_LOW = 32'h7654_3210;
  localparam logic [31:0] TABLE_HIGH = 32'h0edc_ba98;
  localparam logic [63:0] TABLE_ENTRY = {4'd0, TABLE_HIGH[27:0], TABLE_LOW};

  // Code packet of STEP3_JOB on the case's burst with every register at its reset value and
  // an empty peak list, from the reference model at HYPOTHESES = 8. A stale peak list gives
  // 00060006 in word 1, and a stale STEP3_SHIFT other energies.
  localparam int          CODE_PACKET_HYPOTHESES = 8;
  localparam logic [32:0] CODE_PACKET [4] = '{
    {1'b0, 32'h3600_0000},
    {1'b0, 32'h0003_0603},
    {1'b0, 32'h0000_1937},
    {1'b1, 32'h0000_17c1}
  };

  // Delayed reset sweep
  // Refill job: the case's first job with step 2 added (tag 2, two slots, one antenna, peak 0,
  // bank 0)
  localparam logic [31:0] REFILL_JOB = 32'h1210_1003;
  localparam int          GROUP_PACKET_WORDS = 4;
  localparam int          TABLE_WORDS = 3 * 64;
  localparam int          TABLE_FIRST_LINE = 4;
  localparam int          SWEEP_DELAYS = 8;
  localparam real         SWEEP_DELAY [SWEEP_DELAYS] = '{0.10, 0.15, 0.20, 0.25, 0.30, 0.35, 0.40, 0.45};
  localparam int          SWEEP_LEADS = 7;
  localparam real         SWEEP_LEAD [SWEEP_LEADS] = '{0.05, 0.10, 0.20, 0.30, 0.35, 0.45, 0.80};
  localparam int          SWEEP_WIDTHS = 4;
  localparam real         SWEEP_WIDTH [SWEEP_WIDTHS] = '{0.15, 0.30, 0.93, 1.50};
  localparam real         EDGE_MARGIN = 0.01;

  // Clocks
  // +period_ns sets the clk_srch period, the base grade's by default.
  real  srch_period = BASE_PERIOD;
  logic clk_srch = 1'b0;
  logic clk_smem = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", srch_period));
    forever #(srch_period / 2) clk_srch = ~clk_srch;
  end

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

  // Clock gate checkers, found by module rather than by name
  bind clock_gate gate_enable_check u_enable_check (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable)
  );

  bind ICGx2_ASAP7_75t_L gate_cell_record u_cell_record ();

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

  // Reset tree delay
  // For the sweep, srch_reset is forced to a transport-delayed copy of the synchronizer's last
  // stage, so that the sequencer, the step units and every other flop on clk_srch see the reset
  // late, as through the buffer tree. The copy is taken inside the synchronizer, because the
  // force may also reach its output port.
  real  tree_delay = 0.0;
  logic reset_at_synchronizer;
  logic reset_at_flops;

  assign reset_at_synchronizer = dut.u_reset_srch.stages[$left(dut.u_reset_srch.stages)];

  always @(reset_at_synchronizer)
    reset_at_flops <= #(tree_delay) reset_at_synchronizer;

  // Step clock edges in reset
  int step_edges_in_reset [3];

  always @(posedge dut.clk_step1)
    if (dut.u_step1.reset === 1'b1)
      step_edges_in_reset[0]++;

  always @(posedge dut.clk_step2)
    if (dut.u_step2.reset === 1'b1)
      step_edges_in_reset[1]++;

  always @(posedge dut.clk_step3)
    if (dut.u_step3.reset === 1'b1)
      step_edges_in_reset[2]++;

  // Case files
  logic [63:0] burst [PASS_BEATS];
  logic [35:0] case_commands [4];
  logic [35:0] case_expected [EXPECTED_WORDS];
  logic [35:0] table_commands [TABLE_FIRST_LINE + TABLE_WORDS];
  int          expected_total;

  initial begin
    $readmemh("tests/cases/step1/burst0.hex", burst);
    $readmemh("tests/cases/step1/commands.hex", case_commands);
    $readmemh("tests/cases/step1/expected.hex", case_expected);
    $readmemh("tests/cases/config/commands.hex", table_commands);
    // Only the first job's peaks packet, which ends in the first word with last set
    expected_total = 0;
    while (expected_total < EXPECTED_WORDS && case_expected[expected_total] !== 36'hf_ffff_ffff
           && (expected_total == 0 || !case_expected[expected_total - 1][32]))
      expected_total++;
  end

  // Error count and phase
  int     errors = 0;
  string  phase = "power-up";
  longint cycles = 0;
  longint phase_start = 0;

  initial $timeformat(-9, 3, " ns", 12);

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $error("%t: %s", $realtime, message);
  endfunction

  function automatic void enter_phase(string name);
    phase = name;
    phase_start = cycles;
    $display("xcheck: %s phase from %t", name, $realtime);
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
  // Outputs are read at the falling edges, half a cycle away from any change. While the reset
  // tree is delayed, cmd_ready and res_valid fall late too, so they are held to the delayed reset
  // rather than to rst_srch_n.
  logic srch_checking = 1'b0;
  logic tree_delayed = 1'b0;
  logic smem_checking = 1'b0;

  always @(negedge clk_srch) begin
    if (srch_checking) begin
      if ($isunknown({cmd_ready, res_valid, res_last}))
        fail($sformatf("unknown control output: cmd_ready %b res_valid %b res_last %b",
                       cmd_ready, res_valid, res_last));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("unknown res_data %h with res_valid", res_data));
      if ((tree_delayed ? reset_at_flops === 1'b1 : rst_srch_n === 1'b0)
          && (cmd_ready !== 1'b0 || res_valid !== 1'b0))
        fail("cmd_ready or res_valid high during the clk_srch reset");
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
  // The limit counts from the start of each phase and of each refill in the sweep.
  always @(posedge clk_srch) begin
    cycles <= cycles + 1;
    if (cycles - phase_start == CYCLE_LIMIT) begin
      fail($sformatf("stuck in the %s phase after %0d clk_srch cycles", phase, CYCLE_LIMIT));
      finish_run();
    end
  end

  // Clock gate census
  // Every kit gate cell must sit directly in a clock_gate that carries a checker, and every
  // checker must have read its enables at least once while armed.
  function automatic void check_gate_census();
    int never_clocked = 0;
    longint edges_read = 0;

    if (gate_census::falling_edges.num() == 0)
      fail("no clock_gate instance carries a checker");
    if (gate_census::falling_edges.num() != gate_census::cells.size())
      fail($sformatf("%0d clock_gate instances checked, but the design holds %0d gate cells",
                     gate_census::falling_edges.num(), gate_census::cells.size()));
    foreach (gate_census::cells[index]) begin
      if (!gate_census::falling_edges.exists(gate_census::parent(gate_census::cells[index])))
        fail($sformatf("gate cell %s sits outside clock_gate, so its enables go unread",
                       gate_census::cells[index]));
    end
    foreach (gate_census::falling_edges[gate]) begin
      edges_read += gate_census::falling_edges[gate];
      if (gate_census::falling_edges[gate] == 0) begin
        never_clocked++;
        fail($sformatf("clock gate %s never clocked while the check was armed", gate));
      end
    end
    if (gate_census::unknown_count > 0)
      fail($sformatf("%0d unknown clock gate enables", gate_census::unknown_count));
    $display("xcheck: %0d clock gates, %0d gate cells, %0d enable reads, %0d unknown, %0d never clocked",
             gate_census::falling_edges.num(), gate_census::cells.size(), edges_read,
             gate_census::unknown_count, never_clocked);
  endfunction

  function automatic void finish_run();
    check_gate_census();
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
  task automatic compare_step1_results(int first);
    for (int index = 0; index < expected_total; index++) begin
      logic [32:0] expected;
      logic [32:0] actual;

      expected = case_expected[index][32:0];
      actual = received[first + index];
      if (index == 1) begin
        int difference;

        difference = int'(actual[15:0]) - int'(expected[15:0]);
        if ($isunknown(actual) || actual[32:16] !== expected[32:16] ||
            difference > CYCLE_COUNT_TOLERANCE || difference < -CYCLE_COUNT_TOLERANCE)
          fail($sformatf("peaks word 1: %h, expected near %h", actual, expected));
      end else if (actual !== expected) begin
        fail($sformatf("result word %0d: %h, expected %h", first + index, actual, expected));
      end
    end
  endtask

  task automatic compare_code_packet(int first);
    for (int index = 0; index < 4; index++) begin
      if (received[first + index] !== CODE_PACKET[index])
        fail($sformatf("code packet word %0d after the short reset: %h, expected %h",
                       index, received[first + index], CODE_PACKET[index]));
    end
  endtask

  task automatic send_configuration();
    command_queue.push_back({1'b0, 32'h2000_0002});
    command_queue.push_back({1'b1, 16'd0, STEP1_FLOOR_WRITTEN});
    command_queue.push_back({1'b0, 32'h2000_0000});
    command_queue.push_back({1'b1, 28'd0, STEP1_SHIFT_WRITTEN});
    command_queue.push_back({1'b0, 32'h2000_0001});
    command_queue.push_back({1'b1, 27'd0, STEP3_SHIFT_WRITTEN});
    command_queue.push_back({1'b0, 4'h3, 21'd0, TABLE_ADDRESS});
    command_queue.push_back({1'b0, TABLE_LOW});
    command_queue.push_back({1'b1, TABLE_HIGH});
  endtask

  // Design state through hierarchical references, after the configuration writes
  task automatic check_configuration_written();
    if (dut.step1_shift !== STEP1_SHIFT_WRITTEN || dut.step3_shift !== STEP3_SHIFT_WRITTEN
        || dut.step1_floor !== STEP1_FLOOR_WRITTEN)
      fail($sformatf("configuration not written: STEP1_SHIFT %0d STEP3_SHIFT %0d STEP1_FLOOR %0d",
                     dut.step1_shift, dut.step3_shift, dut.step1_floor));
    if (dut.u_step2.u_cfd.u_group_table.u_macro.memory[TABLE_ADDRESS] !== TABLE_ENTRY)
      fail($sformatf("group table entry %h not written: %h", TABLE_ADDRESS,
                     dut.u_step2.u_cfd.u_group_table.u_macro.memory[TABLE_ADDRESS]));
    if (dut.peak_valid !== 8'hff)
      fail($sformatf("the peak list is not full before the short reset: valid %b", dut.peak_valid));
  endtask

  // Design state once the internal reset has been released
  task automatic check_reset_state();
    if (dut.step1_shift !== STEP1_SHIFT_RESET)
      fail($sformatf("STEP1_SHIFT %0d after the short reset, expected %0d",
                     dut.step1_shift, STEP1_SHIFT_RESET));
    if (dut.step3_shift !== STEP3_SHIFT_RESET)
      fail($sformatf("STEP3_SHIFT %0d after the short reset, expected %0d",
                     dut.step3_shift, STEP3_SHIFT_RESET));
    if (dut.step1_floor !== STEP1_FLOOR_RESET)
      fail($sformatf("STEP1_FLOOR %0d after the short reset, expected %0d",
                     dut.step1_floor, STEP1_FLOOR_RESET));
    if (dut.peak_valid !== '0 || dut.peak_position !== '0 || dut.peak_energy !== '0)
      fail($sformatf("peak list not empty after the short reset: valid %b, entry 0 at %0d with %0d",
                     dut.peak_valid, dut.peak_position[0], dut.peak_energy[0]));
    if (dut.group !== '0 || dut.frame_slot !== '0)
      fail($sformatf("group %0d and frame slot %0d after the short reset, expected 0",
                     dut.group, dut.frame_slot));
    if (dut.u_step2.u_cfd.u_group_table.u_macro.memory[TABLE_ADDRESS] !== TABLE_ENTRY)
      fail($sformatf("group table entry %h changed by the short reset: %h", TABLE_ADDRESS,
                     dut.u_step2.u_cfd.u_group_table.u_macro.memory[TABLE_ADDRESS]));
  endtask

  // Delayed reset sweep
  // Group table bank 0 is loaded with the config case's comma-free table, so that the refill
  // job's step 2 decodes known entries. Bank 1 entry 0x6d is left as written.
  task automatic load_table_bank0();
    for (int line = TABLE_FIRST_LINE; line < TABLE_FIRST_LINE + TABLE_WORDS; line++)
      command_queue.push_back(table_commands[line][32:0]);
    wait (command_queue.size() == 0 && cmd_valid === 1'b0);
    repeat (8) @(posedge clk_srch);
  endtask

  function automatic bit gated_state_full();
    return dut.peak_valid === 8'hff && dut.group !== 6'd0 && !$isunknown({dut.group, dut.frame_slot});
  endfunction

  // Steps 1 and 2 on the case's burst: the peak list fills and group and frame slot leave 0.
  // The peaks packet must be the case's, and the group packet the same in every refill.
  logic [32:0] refill_group_word = 'x;

  task automatic refill(string where);
    int first;

    phase_start = cycles;
    first = received.size();
    command_queue.push_back({1'b1, REFILL_JOB});
    wait_for_words(first + expected_total + GROUP_PACKET_WORDS);
    repeat (4) @(posedge clk_srch);
    compare_step1_results(first);
    if (received[first + expected_total][31:24] !== 8'h22)
      fail($sformatf("refill %s: group packet header %h", where, received[first + expected_total]));
    if ($isunknown(refill_group_word))
      refill_group_word = received[first + expected_total + 1];
    else if (received[first + expected_total + 1] !== refill_group_word)
      fail($sformatf("refill %s: group word %h, expected %h", where,
                     received[first + expected_total + 1], refill_group_word));
    if (!gated_state_full())
      fail($sformatf("refill %s: peak list valid %b, group %0d, frame slot %0d",
                     where, dut.peak_valid, dut.group, dut.frame_slot));
  endtask

  // One rst_srch_n pulse that falls lead ns before a rising edge of clk_srch. The reset must
  // reach the flops exactly tree_delay after the fall, and not before.
  task automatic delayed_pulse(real lead, real width);
    @(posedge clk_srch);
    #(srch_period - lead);
    step_edges_in_reset = '{0, 0, 0};
    rst_srch_n = 1'b0;
    fork
      begin
        #(tree_delay / 2);
        if (reset_at_synchronizer !== 1'b1 || dut.u_seq.reset !== 1'b0 || dut.u_step1.reset !== 1'b0
            || dut.u_step2.reset !== 1'b0 || dut.u_step3.reset !== 1'b0)
          fail($sformatf("reset tree delay not applied: synchronizer %b, sequencer %b, steps %b%b%b",
                         reset_at_synchronizer, dut.u_seq.reset, dut.u_step1.reset,
                         dut.u_step2.reset, dut.u_step3.reset));
        #(tree_delay / 2 + EDGE_MARGIN);
        if (dut.u_seq.reset !== 1'b1 || dut.u_step1.reset !== 1'b1 || dut.u_step2.reset !== 1'b1
            || dut.u_step3.reset !== 1'b1)
          fail($sformatf("delayed reset not seen: sequencer %b, steps %b%b%b", dut.u_seq.reset,
                         dut.u_step1.reset, dut.u_step2.reset, dut.u_step3.reset));
      end
      begin
        #(width);
        rst_srch_n = 1'b1;
      end
    join
    wait (dut.srch_reset === 1'b0);
    repeat (2) @(negedge clk_srch);
  endtask

  // Every point of the grid at this period. A point whose delayed reset would arrive on the edge
  // itself, or whose rst_srch_n would rise on one, is left out, because that is a setup or
  // recovery violation with no defined outcome.
  function automatic bit on_edge(real delay, real lead, real width);
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      real rise;

      rise = width - lead - edge_index * srch_period;
      if (rise < EDGE_MARGIN && rise > -EDGE_MARGIN)
        return 1'b1;
    end
    return lead - delay < EDGE_MARGIN && delay - lead < EDGE_MARGIN;
  endfunction

  task automatic run_sweep();
    int pulses;
    int missed;
    int skipped;
    int fewest_edges;

    pulses = 0;
    missed = 0;
    skipped = 0;
    fewest_edges = -1;
    load_table_bank0();
    refill("before the sweep");

    tree_delayed = 1'b1;
    force dut.srch_reset = reset_at_flops;
    foreach (SWEEP_DELAY[delay_index]) begin
      foreach (SWEEP_LEAD[lead_index]) begin
        foreach (SWEEP_WIDTH[width_index]) begin
          real delay;
          real lead;
          real width;
          string point;

          delay = SWEEP_DELAY[delay_index];
          lead = SWEEP_LEAD[lead_index];
          width = SWEEP_WIDTH[width_index];
          if (on_edge(delay, lead, width)) begin
            skipped++;
            continue;
          end
          point = $sformatf("delay %.2f fall %.2f width %.2f", delay, lead, width);

          tree_delay = delay;
          if (!gated_state_full())
            refill(point);
          delayed_pulse(lead, width);
          pulses++;
          foreach (step_edges_in_reset[step])
            if (fewest_edges < 0 || step_edges_in_reset[step] < fewest_edges)
              fewest_edges = step_edges_in_reset[step];

          if (dut.peak_valid !== '0 || dut.peak_position !== '0 || dut.peak_energy !== '0
              || dut.group !== '0 || dut.frame_slot !== '0 || step_edges_in_reset[0] == 0
              || step_edges_in_reset[1] == 0 || step_edges_in_reset[2] == 0) begin
            missed++;
            $display("xcheck: missed at %s: peak list valid %b, group %0d, frame slot %0d, step clock edges in reset %0d %0d %0d",
                     point, dut.peak_valid, dut.group, dut.frame_slot, step_edges_in_reset[0],
                     step_edges_in_reset[1], step_edges_in_reset[2]);
          end
        end
      end
    end
    release dut.srch_reset;
    tree_delay = 0.0;
    #(EDGE_MARGIN);
    tree_delayed = 1'b0;

    $display("xcheck: delayed reset sweep at %.4f ns: %0d pulses, %0d missed, %0d on an edge left out, fewest step clock edges in reset %0d",
             srch_period, pulses, missed, skipped, fewest_edges);
    if (missed > 0)
      fail($sformatf("%0d of %0d delayed reset pulses left a step unit out of reset", missed, pulses));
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

    // Gate enables are read from one cycle later. A register on a step clock first sees the
    // reset one edge after its step gate opens, and the group table's gate, on the free clock,
    // takes its enable from the decoder's read flag on the step-2 clock.
    fork
      begin
        @(negedge clk_srch);
        gate_census::armed = 1'b1;
      end
    join_none
    repeat (8) @(posedge clk_srch);
    #0.2;
    rst_smem_n = 1'b1;
    #0.3;
    rst_srch_n = 1'b1;

    // Step-3 job, reset in the middle of its first drain
    enter_phase("step-3 job");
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
    enter_phase("step-1 job");
    command_queue.push_back(case_commands[0][32:0]);
    wait_for_words(expected_total);
    enter_phase("bad command");
    command_queue.push_back({1'b1, BAD_COMMAND});
    wait_for_words(expected_total + 1);
    repeat (20) @(posedge clk_srch);

    if (received.size() != expected_total + 1) begin
      fail($sformatf("%0d result words, expected %0d", received.size(), expected_total + 1));
    end else begin
      compare_step1_results(0);
      if (received[expected_total] !== BAD_COMMAND_ERROR)
        fail($sformatf("bad command answered by %h, expected %h",
                       received[expected_total], BAD_COMMAND_ERROR));
    end

    // Configuration away from reset, with the peak list still full from the step-1 job
    enter_phase("configuration");
    if (dut.HYPOTHESES != CODE_PACKET_HYPOTHESES)
      fail($sformatf("the expected code packet is for HYPOTHESES = %0d, the design has %0d",
                     CODE_PACKET_HYPOTHESES, dut.HYPOTHESES));
    send_configuration();
    wait (command_queue.size() == 0 && cmd_valid === 1'b0);
    repeat (8) @(posedge clk_srch);
    @(negedge clk_srch);
    check_configuration_written();

    // Shortest clk_srch reset: low for 0.3 ns inside the high phase, so it spans no clock edge.
    // The synchronizer asserts at once and still holds the reset for two rising edges.
    enter_phase("short reset");
    @(posedge clk_srch);
    #(SHORT_RESET_DELAY);
    if (clk_srch !== 1'b1)
      fail("the short rst_srch_n pulse does not start in the high phase of clk_srch");
    $display("xcheck: rst_srch_n low from %t for %.3f ns", $realtime, SHORT_RESET_WIDTH);
    rst_srch_n = 1'b0;
    #(SHORT_RESET_WIDTH / 2);
    if (dut.srch_reset !== 1'b1)
      fail("the short rst_srch_n pulse did not assert the synchronized reset");
    if (cmd_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("cmd_ready %b res_valid %b during the short clk_srch reset", cmd_ready, res_valid));
    #(SHORT_RESET_WIDTH / 2);
    rst_srch_n = 1'b1;
    if (clk_srch !== 1'b1)
      fail("the short rst_srch_n pulse spans a clk_srch edge");

    // Step-3 job from the first cycle after the pulse
    command_queue.push_back({1'b1, STEP3_JOB});
    begin
      int reset_edges;

      reset_edges = 0;
      @(negedge clk_srch);
      while (dut.srch_reset === 1'b1 && reset_edges <= RELEASE_CYCLES_MAX) begin
        reset_edges++;
        @(negedge clk_srch);
      end
      $display("xcheck: synchronized reset held for %0d rising edges of clk_srch", reset_edges);
      if (reset_edges > RELEASE_CYCLES_MAX)
        fail($sformatf("synchronized reset still asserted %0d cycles after rst_srch_n rose",
                       reset_edges));
    end
    check_reset_state();

    // The step-3 job sees the empty list and STEP3_SHIFT 0, the step-1 job the floor and
    // STEP1_SHIFT at their reset values.
    enter_phase("step-3 job after the short reset");
    wait_for_words(expected_total + 5);
    enter_phase("step-1 job after the short reset");
    command_queue.push_back(case_commands[0][32:0]);
    wait_for_words(2 * expected_total + 5);
    repeat (20) @(posedge clk_srch);

    if (received.size() != 2 * expected_total + 5) begin
      fail($sformatf("%0d result words, expected %0d", received.size(), 2 * expected_total + 5));
    end else begin
      compare_code_packet(expected_total + 1);
      compare_step1_results(expected_total + 5);
    end

    // Narrow pulses through a delayed reset tree
    enter_phase("delayed reset sweep");
    run_sweep();
    finish_run();
  end

endmodule
