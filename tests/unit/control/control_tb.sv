// Unit testbench of the command, sequencer and result units
`timescale 1ns/1ps

module control_tb;

  localparam real HALF_PERIOD = 0.465;

  logic clk = 1'b0;
  always #(HALF_PERIOD) clk = ~clk;

  logic rst_n = 1'b0;
  logic reset;

  reset_sync u_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  // Streams
  logic [31:0] cmd_data = 32'd0;
  logic        cmd_valid = 1'b0;
  logic        cmd_last = 1'b0;
  logic        cmd_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready = 1'b0;

  // Control units
  logic             job_busy;
  logic             command_start;
  logic             command_bad;
  logic [31:0]      command_word;
  logic [3:0]       step1_shift;
  logic [4:0]       step3_shift;
  logic [15:0]      step1_floor;
  logic             table_write;
  logic [6:0]       table_address;
  logic [63:0]      table_data;
  logic             table_ready;

  logic             smem_in_reset = 1'b0;
  logic             dist_pass_start;
  logic             dist_pass_chip_rate;
  logic             dist_pass_abort;
  logic             dist_pass_done;
  logic             dist_pass_early;
  logic             dist_pass_drop;
  logic             dist_pass_dropped;
  logic             pass_first;
  logic [3:0]       job_slots;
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

  cmd_if u_cmd_if (
    .clk           (clk),
    .test_enable   (1'b0),
    .reset         (reset),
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

  seq u_seq (
    .clk                 (clk),
    .reset               (reset),
    .command_start       (command_start),
    .command_bad         (command_bad),
    .command_word        (command_word),
    .job_busy            (job_busy),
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

  res_if u_res_if (
    .clk           (clk),
    .reset         (reset),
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

  // Stand-in settings, changed by the tests
  int               dist_cycles = 20;
  int               early_pass = -1;
  int               step1_cycles = 24;
  int               step2_cycles = 16;
  int               step3_cycles = 22;
  int               table_busy_percent = 0;
  logic             fail_setup = 1'b0;

  logic [7:0]       set_peak_valid;
  logic [7:0][12:0] set_peak_position;
  logic [7:0][15:0] set_peak_energy;
  logic [15:0]      set_cycles;
  logic [5:0]       set_group;
  logic [3:0]       set_frame_slot;
  logic [31:0]      set_metric_best;
  logic [31:0]      set_metric_second;
  logic [2:0]       set_code;
  logic [4:0]       set_hypothesis;
  logic [31:0]      set_energy_best;
  logic [31:0]      set_energy_second;

  logic clk_step1;
  logic clk_step2;
  logic clk_step3;

  gate_standin u_gate_step1 (.clk(clk), .enable(gate_step1), .gated_clk(clk_step1));
  gate_standin u_gate_step2 (.clk(clk), .enable(gate_step2), .gated_clk(clk_step2));
  gate_standin u_gate_step3 (.clk(clk), .enable(gate_step3), .gated_clk(clk_step3));

  dist_standin u_dist (
    .clk            (clk),
    .reset          (reset),
    .pass_start     (dist_pass_start),
    .pass_chip_rate (dist_pass_chip_rate),
    .pass_drop      (dist_pass_drop),
    .pass_abort     (dist_pass_abort),
    .pass_cycles    (dist_cycles),
    .early_pass     (early_pass),
    .pass_done      (dist_pass_done),
    .pass_early     (dist_pass_early),
    .pass_dropped   (dist_pass_dropped)
  );

  step1_standin u_step1 (
    .clk           (clk_step1),
    .reset         (reset),
    .pass_start    (step1_pass_start),
    .first_pass    (pass_first),
    .slots         (job_slots),
    .abort         (step1_abort),
    .scan_start    (step1_scan_start),
    .pass_cycles   (step1_cycles),
    .next_valid    (set_peak_valid),
    .next_position (set_peak_position),
    .next_energy   (set_peak_energy),
    .next_cycles   (set_cycles),
    .pass_done     (step1_pass_done),
    .scan_done     (step1_scan_done),
    .peak_valid    (peak_valid),
    .peak_position (peak_position),
    .peak_energy   (peak_energy),
    .update_cycles (update_cycles)
  );

  step2_standin u_step2 (
    .clk             (clk_step2),
    .reset           (reset),
    .clk_free        (clk),
    .pass_start      (step2_pass_start),
    .first_pass      (pass_first),
    .position        (position),
    .abort           (step2_abort),
    .decode_start    (step2_decode_start),
    .bank            (job_bank),
    .pass_cycles     (step2_cycles),
    .next_group      (set_group),
    .next_frame_slot (set_frame_slot),
    .next_best       (set_metric_best),
    .next_second     (set_metric_second),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .busy_percent    (table_busy_percent),
    .pass_done       (step2_pass_done),
    .decode_done     (step2_decode_done),
    .group           (group),
    .frame_slot      (frame_slot),
    .metric_best     (metric_best),
    .metric_second   (metric_second),
    .table_ready     (table_ready)
  );

  step3_standin u_step3 (
    .clk             (clk_step3),
    .reset           (reset),
    .setup_start     (step3_setup_start),
    .group           (setup_group),
    .frame_slot      (setup_frame_slot),
    .position        (position),
    .slots           (job_slots),
    .long            (job_long),
    .periods         (job_periods),
    .pass_start      (step3_pass_start),
    .first_pass      (pass_first),
    .abort           (step3_abort),
    .result_start    (step3_result_start),
    .pass_cycles     (step3_cycles),
    .fail_setup      (fail_setup),
    .next_code       (set_code),
    .next_hypothesis (set_hypothesis),
    .next_best       (set_energy_best),
    .next_second     (set_energy_second),
    .setup_done      (step3_setup_done),
    .setup_error     (step3_setup_error),
    .pass_done       (step3_pass_done),
    .result_done     (step3_result_done),
    .code_index      (code_index),
    .hypothesis      (hypothesis),
    .energy_best     (energy_best),
    .energy_second   (energy_second)
  );

  // Failures
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
  endtask

  // Command driver
  logic [32:0] command_queue [$];
  int          command_gap_percent = 0;

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      void'(command_queue.pop_front());
    end
    if (!cmd_valid || cmd_ready) begin
      if ((command_queue.size() > 0) && ($urandom_range(99) >= command_gap_percent)) begin
        cmd_valid <= 1'b1;
        cmd_last <= command_queue[0][32];
        cmd_data <= command_queue[0][31:0];
      end else begin
        cmd_valid <= 1'b0;
        cmd_last <= 1'b0;
        cmd_data <= 32'd0;
      end
    end
  end

  task automatic send(input int count, input logic [31:0] word0, input logic [31:0] word1 = 0,
                      input logic [31:0] word2 = 0, input logic [31:0] word3 = 0);
    logic [31:0] words [4];
    words[0] = word0;
    words[1] = word1;
    words[2] = word2;
    words[3] = word3;
    for (int i = 0; i < count; i++) begin
      command_queue.push_back({(i == count - 1), words[i]});
    end
  endtask

  function automatic logic [31:0] job_word(input logic [3:0] tag, input logic [2:0] steps,
                                           input logic dual, input logic [3:0] slots,
                                           input logic [2:0] peak, input logic bank,
                                           input logic long, input logic [3:0] periods);
    return {4'd1, tag, periods, long, bank, peak, slots, dual, 7'd0, steps};
  endfunction

  // Result monitor
  logic [32:0] expected_queue [$];
  int          ready_percent = 100;
  int          packets_taken = 0;
  int          words_taken = 0;
  logic [3:0]  shift_at_packet [0:255];
  int          writes_at_packet [0:255];

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      words_taken++;
      if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected result word %h last %b", res_data, res_last));
      end else begin
        if ({res_last, res_data} !== expected_queue[0]) begin
          fail($sformatf("result word %h last %b, expected %h last %b",
                         res_data, res_last, expected_queue[0][31:0], expected_queue[0][32]));
        end
        void'(expected_queue.pop_front());
      end
      if (res_last) begin
        shift_at_packet[packets_taken[7:0]] = step1_shift;
        writes_at_packet[packets_taken[7:0]] = u_step2.writes;
        packets_taken++;
      end
    end
    res_ready <= ($urandom_range(99) < ready_percent);
  end

  // A result word must stay put until it is taken
  logic [32:0] held_word;
  logic        holding = 1'b0;

  always @(posedge clk) begin
    if (holding && !reset && (!res_valid || ({res_last, res_data} !== held_word))) begin
      fail("result word changed before it was taken");
    end
    holding <= res_valid && !res_ready && !reset;
    held_word <= {res_last, res_data};
  end

  // No step may start while a result packet is on its way out
  always @(posedge clk) begin
    if (!reset && (u_res_if.sending || res_valid) && (dist_pass_start || step3_setup_start)) begin
      fail("a step started before the result packet was taken");
    end
  end

  // Step clocks stop while packets go out
  always @(posedge clk) begin
    if (!reset && res_valid && (gate_step1 || gate_step2 || gate_step3)) begin
      fail("a step clock runs while a result packet goes out");
    end
  end

  // Nothing is taken or offered during reset
  always @(posedge clk) begin
    if (reset && (cmd_ready || res_valid)) begin
      fail("cmd_ready or res_valid high during reset");
    end
  end

  task automatic expect_word(input logic last, input logic [31:0] word);
    expected_queue.push_back({last, word});
  endtask

  task automatic expect_peaks(input logic [3:0] tag);
    int count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(set_peak_valid[i]);
    end
    expect_word(1'b0, {4'd1, tag, 20'd0, 4'(count)});
    expect_word(1'b0, {16'd0, set_cycles});
    for (int i = 0; i < 8; i++) begin
      if (set_peak_valid[i]) begin
        expect_word(i == 7, {1'b1, 2'd0, set_peak_position[i], set_peak_energy[i]});
      end else begin
        expect_word(i == 7, 32'd0);
      end
    end
  endtask

  // Step 2 results as held after the last decode
  logic [5:0] held_group = 6'd0;
  logic [3:0] held_frame_slot = 4'd0;

  task automatic expect_group(input logic [3:0] tag);
    held_group = set_group;
    held_frame_slot = set_frame_slot;
    expect_word(1'b0, {4'd2, tag, 24'd0});
    expect_word(1'b0, {20'd0, set_frame_slot, 2'd0, set_group});
    expect_word(1'b0, set_metric_best);
    expect_word(1'b1, set_metric_second);
  endtask

  task automatic expect_code(input logic [3:0] tag);
    expect_word(1'b0, {4'd3, tag, 24'd0});
    expect_word(1'b0, {7'd0, held_group, set_code, 3'd0, set_hypothesis, 5'd0, set_code});
    expect_word(1'b0, set_energy_best);
    expect_word(1'b1, set_energy_second);
  endtask

  task automatic expect_error(input logic [3:0] tag, input logic [3:0] code, input logic [3:0] step);
    expect_word(1'b1, {4'd15, tag, 16'd0, step, code});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every command has been taken and every expected word has come
  task automatic wait_quiet(input string name);
    int quiet = 0;
    int waited = 0;
    $display("%0t ps: %s", $time, name);
    while (quiet < 40) begin
      @(posedge clk);
      waited++;
      if ((command_queue.size() == 0) && (expected_queue.size() == 0) && !job_busy && !cmd_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > 20000) begin
        fail($sformatf("%s: timed out with %0d commands and %0d result words outstanding",
                       name, command_queue.size(), expected_queue.size()));
        expected_queue.delete();
        command_queue.delete();
        return;
      end
    end
  endtask

  task automatic randomize_results();
    for (int i = 0; i < 8; i++) begin
      set_peak_position[i] = 13'($urandom_range(5119));
      set_peak_energy[i] = 16'($urandom);
    end
    // At least one entry, so that a job goes on after step 1
    set_peak_valid = 8'hff >> $urandom_range(7);
    set_cycles = 16'($urandom);
    set_group = 6'($urandom);
    set_frame_slot = 4'($urandom_range(14));
    set_metric_best = $urandom;
    set_metric_second = $urandom;
    set_code = 3'($urandom);
    set_hypothesis = 5'($urandom_range(15));
    set_energy_best = $urandom;
    set_energy_second = $urandom;
    dist_cycles = $urandom_range(8, 40);
    step1_cycles = $urandom_range(8, 40);
    step2_cycles = $urandom_range(8, 40);
    step3_cycles = $urandom_range(8, 40);
  endtask

  // Cases
  task automatic case_reset_release();
    int cycles = 0;
    rst_n = 1'b0;
    wait_cycles(3);
    #0.1;
    rst_n = 1'b1;
    send(2, {4'd2, 20'd0, 8'h01}, 32'h0000_0009);
    while (!cmd_ready) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles > 4) begin
      fail($sformatf("cmd_ready rose %0d cycles after reset", cycles));
    end
    wait_quiet("reset release");
    if (step3_shift !== 5'd9) begin
      fail("register write in the first cycle after reset was lost");
    end
    if (step1_shift !== 4'd4) begin
      fail("STEP1_SHIFT reset value");
    end
    if (step1_floor !== 16'd0) begin
      fail("STEP1_FLOOR reset value");
    end
    if ((peak_valid !== 8'd0) || (group !== 6'd0) || (frame_slot !== 4'd0)) begin
      fail("step results not reset");
    end
  endtask

  task automatic case_registers();
    send(2, {4'd2, 20'd0, 8'h00}, 32'hffff_fff7);
    send(2, {4'd2, 20'd0, 8'h01}, 32'h0000_0015);
    send(2, {4'd2, 20'hfffff, 8'h02}, 32'h5a5a_c3e1);
    wait_quiet("register writes");
    if ((step1_shift !== 4'd7) || (step3_shift !== 5'h15) || (step1_floor !== 16'hc3e1)) begin
      fail($sformatf("registers read %0d, %0d and %h", step1_shift, step3_shift, step1_floor));
    end
    send(2, {4'd2, 20'd0, 8'h03}, 32'h0000_0003);
    expect_error(4'd0, 4'd1, 4'd0);
    send(2, {4'd2, 20'd0, 8'h82}, 32'h0000_0003);
    expect_error(4'd0, 4'd1, 4'd0);
    send(2, {4'd2, 20'd0, 8'h80}, 32'h0000_0003);
    expect_error(4'd0, 4'd1, 4'd0);
    wait_quiet("register write to an unknown address");
    if ((step1_shift !== 4'd7) || (step3_shift !== 5'h15) || (step1_floor !== 16'hc3e1)) begin
      fail("a bad register write changed a register");
    end
    send(2, {4'd2, 20'd0, 8'h02}, 32'h0000_0000);
    wait_quiet("floor back to 0");
    if (step1_floor !== 16'h0) begin
      fail("STEP1_FLOOR not written back to 0");
    end
  endtask

  task automatic check_step3_setup(input logic [2:0] peak, input logic [3:0] slots,
                                   input logic long, input logic [3:0] periods);
    logic [12:0] expected_position;
    expected_position = set_peak_valid[peak] ? set_peak_position[peak] : 13'd0;
    if (u_step3.setup_log !== {held_group, held_frame_slot, expected_position, slots, long, periods}) begin
      fail($sformatf("step 3 setup fields %h", u_step3.setup_log));
    end
  endtask

  task automatic case_full_job(input logic dual);
    int dist_before = u_dist.passes;
    int step1_before = u_step1.passes;
    int step2_before = u_step2.passes;
    int step3_before = u_step3.passes;
    int setups_before = u_step3.setups;
    logic [3:0] tag = 4'($urandom);
    logic [2:0] peak = 3'($urandom);
    logic [3:0] slots = 4'($urandom_range(1, 15));
    logic bank = 1'($urandom);
    logic long = 1'($urandom);
    logic [3:0] periods = 4'($urandom_range(1, 15));
    logic [12:0] expected_position;
    int passes = dual ? 2 : 1;

    randomize_results();
    expected_position = set_peak_valid[peak] ? set_peak_position[peak] : 13'd0;
    send(1, job_word(tag, 3'd7, dual, slots, peak, bank, long, periods));
    expect_peaks(tag);
    expect_group(tag);
    expect_code(tag);
    wait_quiet("full job");

    if (u_dist.passes - dist_before != 3 * passes) begin
      fail($sformatf("%0d passes instead of %0d", u_dist.passes - dist_before, 3 * passes));
    end
    for (int i = 0; i < 3 * passes; i++) begin
      if (u_dist.chip_rate_log[dist_before + i] !== (i >= 2 * passes)) begin
        fail($sformatf("pass %0d has the wrong rate", i));
      end
    end
    for (int i = 0; i < passes; i++) begin
      if (u_step1.first_log[step1_before + i] !== (i == 0)
          || u_step2.first_log[step2_before + i] !== (i == 0)
          || u_step3.first_log[step3_before + i] !== (i == 0)) begin
        fail($sformatf("first pass flag wrong on antenna %0d", i));
      end
      if (u_step1.slots_log[step1_before + i] != int'(slots)) begin
        fail("step 1 slots");
      end
      if (u_step2.position_log[step2_before + i] != int'(expected_position)) begin
        fail($sformatf("step 2 position %0d, expected %0d",
                       u_step2.position_log[step2_before + i], expected_position));
      end
    end
    if (u_step3.setups - setups_before != passes) begin
      fail("step 3 setup does not precede every pass");
    end
    if (u_step2.bank_log !== bank) begin
      fail("step 2 bank");
    end
    check_step3_setup(peak, slots, long, periods);
  endtask

  task automatic case_single_steps();
    logic [3:0] tag;
    randomize_results();
    set_peak_valid = 8'h0f;

    tag = 4'h3;
    send(1, job_word(tag, 3'd1, 1'b0, 4'd2, 3'd0, 1'b0, 1'b0, 4'd0));
    expect_peaks(tag);
    wait_quiet("step 1 only");

    tag = 4'h4;
    send(1, job_word(tag, 3'd2, 1'b0, 4'd2, 3'd6, 1'b0, 1'b0, 4'd0));
    expect_group(tag);
    wait_quiet("step 2 on an invalid peak");
    if (u_step2.position_log[u_step2.passes - 1] != 0) begin
      fail("an invalid peak entry did not give position 0");
    end

    tag = 4'h5;
    send(1, job_word(tag, 3'd4, 1'b1, 4'd9, 3'd2, 1'b0, 1'b1, 4'd3));
    expect_code(tag);
    wait_quiet("step 3 only");
    check_step3_setup(3'd2, 4'd9, 1'b1, 4'd3);

    tag = 4'h6;
    send(1, job_word(tag, 3'd3, 1'b0, 4'd1, 3'd1, 1'b0, 1'b0, 4'd0));
    expect_peaks(tag);
    expect_group(tag);
    wait_quiet("steps 1 and 2 with no periods");
  endtask

  task automatic case_bad_commands();
    int writes_before = u_step2.writes;
    logic [3:0] shift_before = step1_shift;

    send(1, 32'h5000_0000);
    expect_error(4'd0, 4'd1, 4'd0);
    send(3, 32'h0123_4567, 32'h1, 32'h2);
    expect_error(4'd0, 4'd1, 4'd0);
    send(1, 32'hf7ff_ffff);
    expect_error(4'd0, 4'd1, 4'd0);
    send(1, job_word(4'd3, 3'd0, 1'b0, 4'd2, 3'd0, 1'b0, 1'b0, 4'd1));
    expect_error(4'd3, 4'd1, 4'd0);
    send(1, job_word(4'd4, 3'd1, 1'b0, 4'd0, 3'd0, 1'b0, 1'b0, 4'd1));
    expect_error(4'd4, 4'd1, 4'd0);
    send(1, job_word(4'd6, 3'd4, 1'b0, 4'd3, 3'd0, 1'b0, 1'b0, 4'd0));
    expect_error(4'd6, 4'd1, 4'd0);
    send(2, job_word(4'd7, 3'd1, 1'b0, 4'd3, 3'd0, 1'b0, 1'b0, 4'd1), 32'h1);
    expect_error(4'd7, 4'd1, 4'd0);
    send(1, {4'd2, 20'd0, 8'h00});
    expect_error(4'd0, 4'd1, 4'd0);
    send(3, {4'd2, 20'd0, 8'h00}, 32'h1, 32'h2);
    expect_error(4'd0, 4'd1, 4'd0);
    send(1, {4'd3, 21'd0, 7'h05});
    expect_error(4'd0, 4'd1, 4'd0);
    send(2, {4'd3, 21'd0, 7'h05}, 32'h1);
    expect_error(4'd0, 4'd1, 4'd0);
    send(4, {4'd3, 21'd0, 7'h05}, 32'h1, 32'h2, 32'h3);
    expect_error(4'd0, 4'd1, 4'd0);
    wait_quiet("bad commands");

    if (u_step2.writes != writes_before) begin
      fail("a bad table write reached the table");
    end
    if (step1_shift !== shift_before) begin
      fail("a bad register write changed a register");
    end
  endtask

  // Table writes go through during a job, a register write and a job wait
  task automatic case_contention();
    logic [31:0] low [4];
    logic [31:0] high [4];
    logic [6:0]  address [4];
    int writes_before = u_step2.writes;
    int packets_before = packets_taken;
    logic [3:0] shift_before = step1_shift;

    randomize_results();
    dist_cycles = 200;
    step2_cycles = 190;
    table_busy_percent = 40;
    for (int i = 0; i < 4; i++) begin
      low[i] = $urandom;
      high[i] = $urandom;
      address[i] = 7'(64 + 9 * i);
    end

    send(1, job_word(4'h9, 3'd3, 1'b1, 4'd4, 3'd1, 1'b0, 1'b0, 4'd0));
    expect_peaks(4'h9);
    expect_group(4'h9);
    wait_cycles(30);
    for (int i = 0; i < 4; i++) begin
      send(3, {4'd3, 21'd0, address[i]}, low[i], high[i]);
    end
    send(2, {4'd2, 20'd0, 8'h00}, 32'd11);
    send(1, job_word(4'ha, 3'd1, 1'b0, 4'd1, 3'd0, 1'b0, 1'b0, 4'd0));
    expect_peaks(4'ha);
    wait_quiet("table writes during a job");
    table_busy_percent = 0;

    if (writes_at_packet[(packets_before + 1) & 255] - writes_before != 4) begin
      fail("table writes were not taken during the job");
    end
    if (shift_at_packet[(packets_before + 1) & 255] !== shift_before) begin
      fail("a register write took effect during a job");
    end
    if (step1_shift !== 4'd11) begin
      fail("the waiting register write was lost");
    end
    for (int i = 0; i < 4; i++) begin
      if (u_step2.table_memory[address[i]] !== {4'd0, high[i][27:0], low[i]}) begin
        fail($sformatf("table entry %0d reads %h", address[i], u_step2.table_memory[address[i]]));
      end
    end
  endtask

  task automatic case_errors();
    int step1_aborts = u_step1.aborts;
    int step2_aborts = u_step2.aborts;
    int step3_aborts = u_step3.aborts;
    int dist_aborts = u_dist.aborts;
    int dist_drops = u_dist.drops;

    // Pass ended early on step 1, antenna 1; the four passes of steps 2 and 3 are dropped
    randomize_results();
    early_pass = u_dist.passes + 1;
    send(1, job_word(4'h2, 3'd7, 1'b1, 4'd3, 3'd0, 1'b0, 1'b0, 4'd2));
    expect_error(4'h2, 4'd2, 4'd1);
    wait_quiet("error 2");
    early_pass = -1;
    if ((u_step1.aborts - step1_aborts != 1) || (u_dist.aborts != dist_aborts)) begin
      fail("error 2 aborts");
    end
    if (u_dist.drops - dist_drops != 4) begin
      fail($sformatf("error 2 dropped %0d passes, not 4", u_dist.drops - dist_drops));
    end
    dist_drops = u_dist.drops;

    // No window for step 3
    randomize_results();
    fail_setup = 1'b1;
    send(1, job_word(4'h3, 3'd6, 1'b1, 4'd3, 3'd0, 1'b0, 1'b0, 4'd2));
    expect_group(4'h3);
    expect_error(4'h3, 4'd3, 4'd3);
    wait_quiet("error 3");
    fail_setup = 1'b0;
    if (u_step3.aborts - step3_aborts != 1) begin
      fail("error 3 abort");
    end
    if (u_dist.drops - dist_drops != 2) begin
      fail($sformatf("error 3 dropped %0d passes, not 2", u_dist.drops - dist_drops));
    end
    dist_drops = u_dist.drops;

    // Sample memory reset during a step-2 pass
    randomize_results();
    dist_cycles = 60;
    step2_cycles = 60;
    send(1, job_word(4'h4, 3'd7, 1'b1, 4'd3, 3'd0, 1'b0, 1'b0, 4'd2));
    expect_peaks(4'h4);
    expect_error(4'h4, 4'd4, 4'd2);
    wait (u_step2.passing);
    wait_cycles(5);
    smem_in_reset = 1'b1;
    wait_cycles(6);
    smem_in_reset = 1'b0;
    wait_quiet("error 4 during a pass");
    if ((u_step2.aborts - step2_aborts != 1) || (u_dist.aborts - dist_aborts != 1)) begin
      fail("error 4 aborts");
    end
    if (u_dist.drops != dist_drops) begin
      fail("error 4 dropped a pass");
    end

    // Sample memory reset while the step-1 packet waits to be taken
    randomize_results();
    ready_percent = 0;
    send(1, job_word(4'h5, 3'd3, 1'b0, 4'd3, 3'd0, 1'b0, 1'b0, 4'd2));
    expect_peaks(4'h5);
    expect_error(4'h5, 4'd4, 4'd1);
    wait (res_valid);
    wait_cycles(4);
    smem_in_reset = 1'b1;
    wait_cycles(4);
    smem_in_reset = 1'b0;
    ready_percent = 50;
    wait_quiet("error 4 between steps");
    ready_percent = 100;
    if (u_dist.drops != dist_drops) begin
      fail("error 4 between steps dropped a pass");
    end

    // Sample memory reset after the last pass: no error
    randomize_results();
    send(1, job_word(4'h6, 3'd4, 1'b0, 4'd3, 3'd0, 1'b0, 1'b0, 4'd2));
    expect_code(4'h6);
    wait (u_step3.searching);
    smem_in_reset = 1'b1;
    wait_quiet("smem reset after the last pass");
    smem_in_reset = 1'b0;

    // Sample memory still in reset when the job arrives: the burst that
    // follows is a fresh one, so no error
    randomize_results();
    smem_in_reset = 1'b1;
    send(1, job_word(4'h7, 3'd2, 1'b0, 4'd3, 3'd0, 1'b0, 1'b0, 4'd2));
    expect_group(4'h7);
    wait (u_step2.passing);
    smem_in_reset = 1'b0;
    wait_quiet("smem in reset at the job start");
  endtask

  // Step 1 of the job leaves no valid entry: error 5 in the next step, after its passes are dropped
  task automatic no_peak_job(input logic [3:0] tag, input logic [2:0] steps, input logic dual,
                             input logic [3:0] error_step);
    int drops_before = u_dist.drops;
    int step2_before = u_step2.passes;
    int step3_before = u_step3.setups;
    int aborts_before = u_step1.aborts + u_step2.aborts + u_step3.aborts + u_dist.aborts;
    int passes = dual ? 2 : 1;
    int dropped = passes * (int'(steps[1]) + int'(steps[2]));

    randomize_results();
    set_peak_valid = 8'd0;
    send(1, job_word(tag, steps, dual, 4'd3, 3'($urandom), 1'b0, 1'b0, 4'd2));
    expect_peaks(tag);
    if (error_step != 0) begin
      expect_error(tag, 4'd5, error_step);
    end
    wait_quiet($sformatf("no peak, steps %0d", steps));
    if (u_dist.drops - drops_before != dropped) begin
      fail($sformatf("error 5 dropped %0d passes, not %0d", u_dist.drops - drops_before, dropped));
    end
    if ((u_step2.passes != step2_before) || (u_step3.setups != step3_before)) begin
      fail("a step ran after step 1 found no peak");
    end
    if (u_step1.aborts + u_step2.aborts + u_step3.aborts + u_dist.aborts != aborts_before) begin
      fail("error 5 aborted a unit");
    end
  endtask

  task automatic case_no_peak();
    int drops_before;

    no_peak_job(4'h1, 3'd7, 1'b1, 4'd2);
    no_peak_job(4'h2, 3'd5, 1'b0, 4'd3);
    no_peak_job(4'h3, 3'd3, 1'b1, 4'd2);
    no_peak_job(4'h4, 3'd5, 1'b1, 4'd3);
    no_peak_job(4'h5, 3'd1, 1'b1, 4'd0);

    // Without step 1 the empty list gives position 0 and the job runs on
    send(1, job_word(4'h6, 3'd6, 1'b0, 4'd2, 3'd0, 1'b0, 1'b0, 4'd1));
    expect_group(4'h6);
    expect_code(4'h6);
    wait_quiet("steps 2 and 3 on the empty list");
    if (u_step2.position_log[u_step2.passes - 1] != 0) begin
      fail("the empty list did not give position 0");
    end
    check_step3_setup(3'd0, 4'd2, 1'b0, 4'd1);

    // A sample memory reset during the drop ends it, and the packet keeps error 5
    randomize_results();
    set_peak_valid = 8'd0;
    drops_before = u_dist.drops;
    dist_cycles = 60;
    send(1, job_word(4'h7, 3'd7, 1'b1, 4'd3, 3'd0, 1'b0, 1'b0, 4'd2));
    expect_peaks(4'h7);
    expect_error(4'h7, 4'd5, 4'd2);
    wait (u_dist.drops - drops_before == 2);
    wait_cycles(10);
    smem_in_reset = 1'b1;
    wait_cycles(4);
    smem_in_reset = 1'b0;
    wait_quiet("smem reset while error 5 drops");
    if (u_dist.drops - drops_before != 2) begin
      fail($sformatf("%0d passes dropped around the reset, not 2", u_dist.drops - drops_before));
    end

    // A sample memory reset while the empty peaks packet waits gives error 4 in step 1
    randomize_results();
    set_peak_valid = 8'd0;
    drops_before = u_dist.drops;
    ready_percent = 0;
    send(1, job_word(4'h8, 3'd7, 1'b0, 4'd3, 3'd0, 1'b0, 1'b0, 4'd2));
    expect_peaks(4'h8);
    expect_error(4'h8, 4'd4, 4'd1);
    wait (res_valid);
    wait_cycles(4);
    smem_in_reset = 1'b1;
    wait_cycles(4);
    smem_in_reset = 1'b0;
    ready_percent = 50;
    wait_quiet("smem reset while the empty peaks packet waits");
    ready_percent = 100;
    if (u_dist.drops != drops_before) begin
      fail("error 4 after an empty list dropped a pass");
    end

    // The next job runs whole
    case_full_job(1'b1);
  endtask

  // Reset in the middle of a job, then a job in the first cycle after it
  task automatic case_reset_mid_job(input logic result_out);
    randomize_results();
    dist_cycles = 80;
    step2_cycles = 80;
    ready_percent = result_out ? 0 : 100;
    send(1, job_word(4'hb, 3'd7, 1'b1, 4'd3, 3'd2, 1'b0, 1'b0, 4'd2));
    if (result_out) begin
      wait (res_valid);
    end else begin
      expect_peaks(4'hb);
      wait (u_step2.passing);
    end
    wait_cycles(3);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (cmd_ready || res_valid) begin
      fail("cmd_ready or res_valid not low at once in reset");
    end
    expected_queue.delete();
    command_queue.delete();
    held_group = 6'd0;
    held_frame_slot = 4'd0;
    ready_percent = 100;
    wait_cycles(3);
    #0.1;
    rst_n = 1'b1;
    if ((peak_valid !== 8'd0) || (group !== 6'd0) || (frame_slot !== 4'd0)) begin
      fail("step results not reset behind a stopped clock");
    end
    randomize_results();
    send(1, job_word(4'hc, 3'd7, 1'b0, 4'd2, 3'd1, 1'b1, 1'b1, 4'd1));
    expect_peaks(4'hc);
    expect_group(4'hc);
    expect_code(4'hc);
    wait_quiet("job after a reset");
  endtask

  // Main sequence
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    case_reset_release();
    case_registers();
    case_full_job(1'b1);
    case_full_job(1'b0);
    case_single_steps();
    case_bad_commands();

    ready_percent = 40;
    command_gap_percent = 30;
    case_full_job(1'b1);
    case_bad_commands();
    ready_percent = 100;
    command_gap_percent = 0;

    case_contention();
    case_errors();
    case_no_peak();
    case_reset_mid_job(1'b0);
    case_reset_mid_job(1'b1);

    ready_percent = 70;
    for (int i = 0; i < 6; i++) begin
      case_full_job(1'($urandom));
    end

    if (failures == 0) begin
      $display("%0d result packets checked", packets_taken);
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
