// Unit testbench of step2 against the step-2 arithmetic of the interface specification

`timescale 1ns / 1ps

module step2_tb;

  // Clocks
  logic clk_free = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_latched;
  logic clk;

  always #0.465 clk_free = !clk_free;

  always_latch begin
    if (!clk_free) begin
      gate_latched = gate_enable;
    end
  end

  assign clk = clk_free & gate_latched;

  // Device under test
  logic        reset = 1'b1;
  logic        pass_start = 1'b0;
  logic        first_pass = 1'b0;
  logic [3:0]  slots = 4'd1;
  logic [12:0] position = '0;
  logic        abort = 1'b0;
  logic        quad_valid = 1'b0;
  logic [31:0] quad_data = '0;
  logic        quad_first = 1'b0;
  logic        quad_last = 1'b0;
  logic        pass_done;
  logic        decode_start = 1'b0;
  logic        bank = 1'b0;
  logic        decode_done;
  logic [5:0]  group;
  logic [3:0]  frame_slot;
  logic [31:0] metric_best;
  logic [31:0] metric_second;
  logic        table_write = 1'b0;
  logic [6:0]  table_address = '0;
  logic [63:0] table_data = '0;
  logic        table_ready;
  logic        table_hold = 1'b0;
  logic        test_enable = 1'b0;

  step2 dut (.*);

  // Reference model
  localparam int SLOT_SAMPLES = 5120;
  localparam int A_SEQUENCE [16] = '{1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1};
  localparam int Z_BLOCK_SIGN [16] = '{1, 1, 1, -1, 1, 1, -1, -1, 1, -1, 1, -1, -1, -1, -1, -1};

  int          errors = 0;
  int          checks = 0;
  logic [3:0]  table_model [2][64][15];
  longint      energy_model [256];
  logic [7:0]  samples [];

  function automatic int z_chip(int chip);
    int b;
    b = (chip % 16) < 8 ? A_SEQUENCE[chip % 16] : -A_SEQUENCE[chip % 16];
    return Z_BLOCK_SIGN[chip / 16] * b;
  endfunction

  function automatic int hadamard(int row, int column);
    return ($countones(row & column) % 2) ? -1 : 1;
  endfunction

  function automatic int sample_i(int index);
    return int'(signed'(samples[index][3:0]));
  endfunction

  function automatic int sample_q(int index);
    return int'(signed'(samples[index][7:4]));
  endfunction

  function automatic void model_pass(int slot_total, int timing, bit first);
    for (int slot = 0; slot < slot_total; slot++) begin
      int block_i [16];
      int block_q [16];
      for (int block = 0; block < 16; block++) begin
        block_i[block] = 0;
        block_q[block] = 0;
        for (int chip = 16 * block; chip < 16 * block + 16; chip++) begin
          int index;
          index = timing + SLOT_SAMPLES * slot + 2 * chip;
          block_i[block] += z_chip(chip) * sample_i(index);
          block_q[block] += z_chip(chip) * sample_q(index);
        end
      end
      for (int code = 0; code < 16; code++) begin
        longint sum_i;
        longint sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int block = 0; block < 16; block++) begin
          sum_i += hadamard(code, block) * block_i[block];
          sum_q += hadamard(code, block) * block_q[block];
        end
        if (first) begin
          energy_model[16 * slot + code] = 0;
        end
        energy_model[16 * slot + code] += sum_i * sum_i + sum_q * sum_q;
      end
    end
  endfunction

  function automatic void model_decode(int slot_total, bit table_bank, output int best_group,
                                       output int first_slot, output longint best,
                                       output longint second);
    int best_shift;
    best = -1;
    second = -1;
    best_group = 0;
    best_shift = 0;
    for (int code_group = 0; code_group < 64; code_group++) begin
      for (int shift = 0; shift < 15; shift++) begin
        longint metric;
        metric = 0;
        for (int slot = 0; slot < slot_total; slot++) begin
          metric += energy_model[16 * slot + table_model[table_bank][code_group][(slot + shift) % 15]];
        end
        if (metric > best) begin
          if (best >= 0) begin
            second = best;
          end
          best = metric;
          best_group = code_group;
          best_shift = shift;
        end else if (metric > second) begin
          second = metric;
        end
      end
    end
    first_slot = (15 - best_shift) % 15;
  endfunction

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // Stimulus samples
  function automatic logic [7:0] pack_sample(int value_i, int value_q);
    return {4'(value_q), 4'(value_i)};
  endfunction

  function automatic int limit(int value);
    return value > 7 ? 7 : (value < -8 ? -8 : value);
  endfunction

  // kind 0: uniform noise, 1: secondary codes of one group and shift with noise,
  // 2: the same at full scale without noise, 3: zero
  function automatic void make_samples(int slot_total, int timing, int kind, bit table_bank,
                                       int code_group, int shift);
    int length;
    length = SLOT_SAMPLES * slot_total + 512;
    samples = new[length];
    for (int index = 0; index < length; index++) begin
      case (kind)
        0: samples[index] = 8'($urandom);
        1: samples[index] = pack_sample(int'($urandom_range(6)) - 3, int'($urandom_range(6)) - 3);
        default: samples[index] = 8'h00;
      endcase
    end
    if (kind == 1 || kind == 2) begin
      for (int slot = 0; slot < slot_total; slot++) begin
        int code;
        code = table_model[table_bank][code_group][(slot + shift) % 15];
        for (int chip = 0; chip < 256; chip++) begin
          int index;
          int chip_value;
          index = timing + SLOT_SAMPLES * slot + 2 * chip;
          chip_value = z_chip(chip) * hadamard(code, chip / 16);
          if (kind == 2) begin
            samples[index] = pack_sample(chip_value > 0 ? 7 : -8, chip_value > 0 ? -8 : 7);
          end else begin
            samples[index] = pack_sample(limit(sample_i(index) + 4 * chip_value),
                                         limit(sample_q(index) - 4 * chip_value));
          end
        end
      end
    end
  endfunction

  // Group table writes on the free clock
  typedef struct {
    logic [6:0]  address;
    logic [63:0] data;
  } table_entry_t;

  table_entry_t table_queue [$];
  logic         table_ready_taken = 1'b0;
  int           table_waits = 0;
  int           table_writes = 0;
  int           table_busy_run = 0;

  function automatic logic [63:0] random_entry();
    logic [63:0] data;
    data = {$urandom, $urandom};
    return data;
  endfunction

  always @(negedge clk_free) begin
    if (table_write && table_ready_taken) begin
      table_write <= 1'b0;
    end
    if ((!table_write || table_ready_taken) && table_queue.size() > 0) begin
      table_entry_t entry;
      entry = table_queue.pop_front();
      table_write <= 1'b1;
      table_address <= entry.address;
      table_data <= entry.data;
    end
  end

  always @(posedge clk_free) begin
    table_ready_taken <= table_write && table_ready;
    if (table_write && table_ready) begin
      table_writes++;
      for (int slot = 0; slot < 15; slot++) begin
        table_model[table_address[6]][table_address[5:0]][slot] = table_data[4 * slot +: 4];
      end
    end
    if (table_write && !table_ready) begin
      table_waits++;
    end
    if (!reset && !table_ready && !table_hold) begin
      table_busy_run++;
      if (table_busy_run > 1) begin
        errors++;
        $error("table_ready low for two cycles in a row");
      end
    end else begin
      table_busy_run = 0;
    end
  end

  task automatic wait_table_idle();
    while (table_queue.size() > 0 || table_write) begin
      @(negedge clk_free);
    end
  endtask

  task automatic check_table();
    int mismatches;
    mismatches = 0;
    for (int address = 0; address < 128; address++) begin
      for (int slot = 0; slot < 15; slot++) begin
        if (dut.u_cfd.u_group_table.u_macro.memory[address][4 * slot +: 4]
            !== table_model[address / 64][address % 64][slot]) begin
          mismatches++;
        end
      end
    end
    check(mismatches == 0, $sformatf("group table: %0d codes differ from the writes taken", mismatches));
  endtask

  // A held write stays out of the memory, with the macro's enable low, until the hold falls.
  task automatic check_hold();
    int writes;
    int enabled;

    writes = table_writes;
    enabled = 0;
    @(negedge clk_free);
    table_hold = 1'b1;
    table_queue.push_back('{7'h2A, random_entry()});
    repeat (20) begin
      @(negedge clk_free);
      if (dut.u_cfd.u_group_table.enable)
        enabled++;
    end
    check(table_write && table_writes == writes && enabled == 0,
          $sformatf("a held write: %0d writes taken, enable high in %0d cycles", table_writes - writes, enabled));
    table_hold = 1'b0;
    wait_table_idle();
    check(table_writes == writes + 1, "the held write was not taken when the hold fell");
    check_table();
  endtask

  task automatic load_bank(bit table_bank, bit same_rows);
    logic [63:0] row;
    row = random_entry();
    for (int code_group = 0; code_group < 64; code_group++) begin
      table_entry_t entry;
      entry.address = {table_bank, 6'(code_group)};
      entry.data = same_rows ? row : random_entry();
      table_queue.push_back(entry);
    end
    wait_table_idle();
  endtask

  // Pulse and pass monitors
  bit expect_pass_done = 1'b0;
  bit expect_decode_done = 1'b0;
  int pass_done_count = 0;
  int decode_done_count = 0;
  longint decode_cycles = 0;
  longint decode_cycles_max = 0;

  always @(posedge clk) begin
    if (!reset && pass_done) begin
      pass_done_count++;
      if (!expect_pass_done) begin
        errors++;
        $error("pass_done before the pass's last quad");
      end
    end
    if (!reset && decode_done) begin
      decode_done_count++;
      if (!expect_decode_done) begin
        errors++;
        $error("decode_done without a decode");
      end
    end
  end

  // Sequencer-like drivers, all on the falling edge of the free clock
  task automatic cycles(int count);
    repeat (count) @(negedge clk_free);
  endtask

  task automatic open_gate();
    if (!gate_enable) begin
      gate_enable = 1'b1;
      cycles(1 + $urandom_range(2));
    end
  endtask

  task automatic close_gate(int idle);
    if (idle > 0) begin
      gate_enable = 1'b0;
      cycles(idle);
    end
  endtask

  task automatic drive_pass(int slot_total, int timing, bit first, int gap_percent,
                            int abort_at);
    int quads;
    int sent;
    open_gate();
    pass_start = 1'b1;
    first_pass = first;
    slots = 4'(slot_total);
    position = 13'(timing);
    cycles(1);
    pass_start = 1'b0;
    first_pass = 1'bx;
    slots = 4'bx;
    position = 13'bx;
    cycles(1 + $urandom_range(4));
    quads = samples.size() / 4;
    sent = 0;
    while (sent < quads) begin
      if (sent == abort_at) begin
        quad_valid = 1'b0;
        abort = 1'b1;
        cycles(1);
        abort = 1'b0;
        return;
      end
      if (int'($urandom_range(99)) < gap_percent) begin
        quad_valid = 1'b0;
        quad_data = 32'bx;
        quad_first = 1'bx;
        quad_last = 1'bx;
      end else begin
        quad_valid = 1'b1;
        quad_data = {samples[4 * sent + 3], samples[4 * sent + 2], samples[4 * sent + 1],
                     samples[4 * sent]};
        quad_first = sent == 0;
        quad_last = sent == quads - 1;
        sent++;
      end
      if (sent == quads) begin
        expect_pass_done = 1'b1;
      end
      cycles(1);
    end
    quad_valid = 1'b0;
    quad_data = 32'bx;
    quad_first = 1'b0;
    quad_last = 1'b0;
  endtask

  task automatic wait_pass_done(int before_count);
    int timeout;
    timeout = 0;
    while (pass_done_count == before_count && timeout < 2000) begin
      cycles(1);
      timeout++;
    end
    check(pass_done_count == before_count + 1, "pass_done missing");
    expect_pass_done = 1'b0;
  endtask

  task automatic check_energies(int slot_total, string name);
    int mismatches;
    mismatches = 0;
    for (int address = 0; address < 16 * slot_total; address++) begin
      if (dut.u_ssc_corr.u_ssc_energy.u_macro.memory[address] !== 32'(energy_model[address])) begin
        if (mismatches < 4) begin
          $display("  E(%0d, %0d): %0d, expected %0d", address / 16, address % 16,
                   dut.u_ssc_corr.u_ssc_energy.u_macro.memory[address], energy_model[address]);
        end
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d energies differ", name, mismatches));
  endtask

  task automatic run_decode(bit table_bank, int abort_after, bit write_other_bank);
    longint start_time;
    open_gate();
    bank = table_bank;
    decode_start = 1'b1;
    expect_decode_done = 1'b1;
    start_time = $time;
    cycles(1);
    decode_start = 1'b0;
    bank = 1'bx;
    if (write_other_bank) begin
      for (int index = 0; index < 200; index++) begin
        table_entry_t entry;
        entry.address = {!table_bank, 6'($urandom_range(63))};
        entry.data = random_entry();
        table_queue.push_back(entry);
      end
    end
    if (abort_after >= 0) begin
      cycles(abort_after);
      abort = 1'b1;
      expect_decode_done = 1'b0;
      cycles(1);
      abort = 1'b0;
      return;
    end
  endtask

  task automatic wait_decode_done(int before_count);
    int timeout;
    timeout = 0;
    while (decode_done_count == before_count && timeout < 20000) begin
      cycles(1);
      timeout++;
    end
    decode_cycles = timeout + 1;
    if (decode_cycles > decode_cycles_max) begin
      decode_cycles_max = decode_cycles;
    end
    check(decode_done_count == before_count + 1, "decode_done missing");
    expect_decode_done = 1'b0;
  endtask

  // One step-2 run: passes, then decoding; kind as in make_samples
  task automatic run_job(string name, int slot_total, int timing, int passes, bit table_bank,
                         int kind, int gap_percent, bit write_other_bank);
    int code_group;
    int shift;
    int expected_group;
    int expected_slot;
    longint expected_best;
    longint expected_second;
    int count;
    code_group = $urandom_range(63);
    shift = $urandom_range(14);
    for (int pass = 0; pass < passes; pass++) begin
      make_samples(slot_total, timing, kind, table_bank, code_group, shift);
      model_pass(slot_total, timing, pass == 0);
      count = pass_done_count;
      drive_pass(slot_total, timing, pass == 0, gap_percent, -1);
      wait_pass_done(count);
      check_energies(slot_total, name);
      close_gate($urandom_range(3) * 10);
    end
    model_decode(slot_total, table_bank, expected_group, expected_slot, expected_best,
                 expected_second);
    count = decode_done_count;
    run_decode(table_bank, -1, write_other_bank);
    wait_decode_done(count);
    check(group == 6'(expected_group) && frame_slot == 4'(expected_slot)
          && metric_best == 32'(expected_best) && metric_second == 32'(expected_second),
          $sformatf("%s: group %0d slot %0d best %0d second %0d, expected %0d %0d %0d %0d",
                    name, group, frame_slot, metric_best, metric_second, expected_group,
                    expected_slot, expected_best, expected_second));
    if ((kind == 1 || kind == 2) && slot_total >= 5) begin
      check(expected_group == code_group && expected_slot == (15 - shift) % 15,
            $sformatf("%s: model decodes group %0d slot %0d, signal sent %0d %0d", name,
                      expected_group, expected_slot, code_group, (15 - shift) % 15));
    end
    $display("%s: S %0d p %0d passes %0d: group %2d slot %2d best %0d second %0d, %0d cycles",
             name, slot_total, timing, passes, group, frame_slot, metric_best, metric_second,
             decode_cycles);
    close_gate($urandom_range(3) * 10);
  endtask

  task automatic apply_reset(int length);
    gate_enable = 1'b1;
    reset = 1'b1;
    quad_valid = 1'b0;
    pass_start = 1'b0;
    decode_start = 1'b0;
    abort = 1'b0;
    expect_pass_done = 1'b0;
    expect_decode_done = 1'b0;
    cycles(length);
    reset = 1'b0;
    check(group == 6'd0 && frame_slot == 4'd0, "group and frame slot not 0 after reset");
    check(table_ready == 1'b1 && pass_done == 1'b0 && decode_done == 1'b0,
          "control outputs not idle after reset");
  endtask

  // Test sequence
  typedef enum {
    PLAIN,
    PASS_ABORT,
    DECODE_ABORT,
    PASS_RESET,
    DECODE_RESET,
    SAME_ROWS,
    RANDOM_ROWS
  } prelude_t;

  typedef struct {
    string    name;
    int       slot_total;
    int       timing;
    int       passes;
    bit       table_bank;
    int       kind;
    int       gap_percent;
    bit       write_other_bank;
    prelude_t prelude;
  } job_t;

  job_t jobs [$];

  task automatic run_prelude(prelude_t prelude, bit table_bank);
    int slot_total;
    int timing;
    case (prelude)
      PASS_ABORT: begin
        slot_total = 1 + $urandom_range(14);
        timing = $urandom_range(5119);
        make_samples(slot_total, timing, 0, 1'b0, 0, 0);
        drive_pass(slot_total, timing, 1'b1, 10, $urandom_range(samples.size() / 4 - 1));
        cycles(5);
      end
      DECODE_ABORT: begin
        run_decode(table_bank, $urandom_range(5000), 1'b0);
        cycles(5);
      end
      PASS_RESET: begin
        make_samples(8, 2222, 0, 1'b0, 0, 0);
        fork
          drive_pass(8, 2222, 1'b1, 10, -1);
          cycles(3000);
        join_any
        disable fork;
        apply_reset(3);
      end
      DECODE_RESET: begin
        run_decode(table_bank, -1, 1'b0);
        cycles($urandom_range(3000));
        apply_reset(3);
      end
      SAME_ROWS: begin
        load_bank(table_bank, 1'b1);
      end
      RANDOM_ROWS: begin
        load_bank(table_bank, 1'b0);
      end
      default: begin
      end
    endcase
  endtask

  initial begin
    // Limits of slots and timing
    jobs.push_back('{"noise S15 p5119", 15, 5119, 2, 1'b0, 0, 20, 1'b1, PLAIN});
    jobs.push_back('{"noise S1 p0", 1, 0, 1, 1'b1, 0, 0, 1'b1, PLAIN});
    jobs.push_back('{"noise S3 p5118", 3, 5118, 2, 1'b0, 0, 50, 1'b0, PLAIN});
    jobs.push_back('{"noise S2 p1", 2, 1, 2, 1'b1, 0, 10, 1'b1, PLAIN});
    jobs.push_back('{"noise S4 p3", 4, 3, 1, 1'b0, 0, 10, 1'b1, PLAIN});

    // Signals with a known group and frame timing
    jobs.push_back('{"signal S5 p2", 5, 2, 2, 1'b0, 1, 10, 1'b1, PLAIN});
    jobs.push_back('{"signal S15 p4097", 15, 4097, 1, 1'b1, 1, 30, 1'b1, PLAIN});
    jobs.push_back('{"full scale S15 p1234", 15, 1234, 2, 1'b0, 2, 0, 1'b1, PLAIN});

    // Ties
    jobs.push_back('{"zero S7 p100", 7, 100, 1, 1'b1, 3, 5, 1'b0, PLAIN});
    jobs.push_back('{"same rows S9 p4000", 9, 4000, 2, 1'b1, 0, 5, 1'b0, SAME_ROWS});

    // Abort and reset in a pass and in decoding, each followed by a job
    jobs.push_back('{"after pass abort", 11, 2049, 2, 1'b1, 0, 10, 1'b1, RANDOM_ROWS});
    jobs.push_back('{"after pass abort", 4, 4998, 2, 1'b0, 0, 10, 1'b1, PASS_ABORT});
    jobs.push_back('{"after decode abort", 6, 777, 1, 1'b1, 0, 10, 1'b1, DECODE_ABORT});
    jobs.push_back('{"after pass reset", 3, 4321, 1, 1'b0, 0, 10, 1'b1, PASS_RESET});
    jobs.push_back('{"after decode reset", 2, 5000, 2, 1'b1, 0, 10, 1'b1, DECODE_RESET});

    // Random runs
    for (int run = 0; run < 12; run++) begin
      jobs.push_back('{$sformatf("random %0d", run), 1 + $urandom_range(14), $urandom_range(5119),
                       1 + $urandom_range(1), 1'($urandom), $urandom_range(1),
                       $urandom_range(40), 1'($urandom), PLAIN});
    end

    apply_reset(4);
    close_gate(5);
    load_bank(1'b0, 1'b0);
    load_bank(1'b1, 1'b0);

    foreach (jobs[index]) begin
      run_prelude(jobs[index].prelude, jobs[index].table_bank);
      run_job(jobs[index].name, jobs[index].slot_total, jobs[index].timing, jobs[index].passes,
              jobs[index].table_bank, jobs[index].kind, jobs[index].gap_percent,
              jobs[index].write_other_bank);
    end

    wait_table_idle();
    check_table();
    check(table_waits > 0, "no table write ever met a decoder read");
    check_hold();
    $display("FIGURE step2_decode_cycles_max %0d", decode_cycles_max);
    $display("table writes %0d, %0d cycles waited on a decoder read", table_writes, table_waits);
    if (errors == 0) begin
      $display("PASS step2 unit bench: %0d checks", checks);
    end else begin
      $display("FAIL step2 unit bench: %0d of %0d checks failed", errors, checks);
      $fatal(1, "step2 unit bench failed");
    end
    $finish;
  end

endmodule
