// Unit testbench of step 3 against a model of the interface arithmetic

module step3_tb;

  parameter int HYPOTHESES = 16;

  localparam int H = HYPOTHESES;
  localparam int SEQUENCE = 262143;
  localparam int FRAME = 38400;
  localparam longint ENERGY_MAX = 64'hffffffff;
  localparam int SETUP_CYCLES_MAX = 2751 + 24;

  // Clock and DUT
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  logic [4:0]  cfg_shift = '0;
  logic        setup_start = 1'b0;
  logic [5:0]  group = '0;
  logic [3:0]  frame_slot = '0;
  logic [12:0] position = '0;
  logic [3:0]  slots = 4'd1;
  logic        long_period = 1'b0;
  logic [3:0]  periods = 4'd1;
  logic        setup_done;
  logic        setup_error;
  logic        pass_start = 1'b0;
  logic        first_pass = 1'b0;
  logic        abort = 1'b0;
  logic        chip_valid = 1'b0;
  logic [15:0] chip_data = '0;
  logic        chip_first = 1'b0;
  logic        chip_last = 1'b0;
  logic        pass_done;
  logic        result_start = 1'b0;
  logic        result_done;
  logic [2:0]  code_index;
  logic [4:0]  hypothesis;
  logic [31:0] energy_best;
  logic [31:0] energy_second;

  step3 #(
    .HYPOTHESES(HYPOTHESES)
  ) dut (
    .clk          (clk),
    .reset        (reset),
    .cfg_shift    (cfg_shift),
    .setup_start  (setup_start),
    .group        (group),
    .frame_slot   (frame_slot),
    .position     (position),
    .slots        (slots),
    .long         (long_period),
    .periods      (periods),
    .setup_done   (setup_done),
    .setup_error  (setup_error),
    .pass_start   (pass_start),
    .first_pass   (first_pass),
    .abort        (abort),
    .chip_valid   (chip_valid),
    .chip_data    (chip_data),
    .chip_first   (chip_first),
    .chip_last    (chip_last),
    .pass_done    (pass_done),
    .result_start (result_start),
    .result_done  (result_done),
    .code_index   (code_index),
    .hypothesis   (hypothesis),
    .energy_best  (energy_best),
    .energy_second(energy_second),
    .test_enable  (1'b0)
  );

  // Gold sequences of the 3GPP specification for spreading and modulation (FDD), section 5.2.2
  bit x_sequence [SEQUENCE];
  bit y_sequence [SEQUENCE];

  function automatic void build_sequences();
    for (int i = 0; i < 18; i++) begin
      x_sequence[i] = i == 0;
      y_sequence[i] = 1'b1;
    end
    for (int i = 0; i + 18 < SEQUENCE; i++) begin
      x_sequence[i + 18] = x_sequence[i + 7] ^ x_sequence[i];
      y_sequence[i + 18] = y_sequence[i + 10] ^ y_sequence[i + 7] ^ y_sequence[i + 5] ^ y_sequence[i];
    end
  endfunction

  function automatic int z_chip(int code, int index);
    return x_sequence[(index + code) % SEQUENCE] != y_sequence[index] ? 1 : 0;
  endfunction

  // Real and imaginary chip values (+1 or -1) of code chip i, 0 <= i < 38,400
  function automatic int chip_real(int code, int i);
    return 1 - 2 * z_chip(code, i);
  endfunction

  function automatic int chip_imaginary(int code, int i);
    return 1 - 2 * z_chip(code, (i + 131072) % SEQUENCE);
  endfunction

  // Burst and job
  byte samples [];
  int  errors = 0;
  int  setup_cycles_worst = 0;
  int  job_group;
  int  job_frame_slot;
  int  job_position;
  int  job_slots;
  bit  job_long;
  int  job_periods;
  int  job_shift;
  longint model_energy [8][24];

  // Generator chips
  // While armed, every negedge compares the chips of each g_generator[k].u_gold_gen with
  // the model at the bench's own code chip count, which steps with the DUT's code_step.
  bit chip_check = 1'b0;
  int chip_group;
  int chip_index;
  int chips_after_wrap;
  int chip_mismatches = 0;

  always @(negedge clk) begin
    if (chip_check) begin
      for (int k = 0; k < 8; k++) begin
        int code;
        logic expected_i;
        logic expected_q;
        code = 16 * (8 * chip_group + k);
        expected_i = 1'(z_chip(code, chip_index));
        expected_q = 1'(z_chip(code, (chip_index + 131072) % SEQUENCE));
        if (dut.chip_real[k] !== expected_i || dut.chip_imaginary[k] !== expected_q) begin
          if (chip_mismatches < 8) begin
            $error("generator %0d (code %0d): chip %0d is I %b Q %b, expected I %b Q %b%s", k, code,
                   chip_index, dut.chip_real[k], dut.chip_imaginary[k], expected_i, expected_q,
                   chips_after_wrap > 0 ? " after the frame restart" : "");
          end
          chip_mismatches++;
          errors++;
        end
      end
      if (dut.code_step === 1'b1) begin
        if (chip_index == FRAME - 1 || chips_after_wrap > 0) begin
          chips_after_wrap++;
        end
        chip_index = (chip_index + 1) % FRAME;
      end
    end
  end

  function automatic int sample_real(int m);
    return int'($signed(samples[m][3:0]));
  endfunction

  function automatic int sample_imaginary(int m);
    return int'($signed(samples[m][7:4]));
  endfunction

  function automatic int coherent_length();
    return job_long ? 1024 : 512;
  endfunction

  // Slot boundary b of the window, or -1 where it fits nowhere
  function automatic int window_slot();
    int span;
    span = coherent_length() * job_periods;
    for (int b = 0; b < job_slots; b++) begin
      if (job_position + 5120 * b - H / 2 >= 0
          && job_position + 5120 * b + 2 * span + 3 * H / 2 - 5 <= job_slots * 5120 + 511) begin
        return b;
      end
    end
    return -1;
  endfunction

  function automatic int code_phase(int b);
    return 2560 * (((b - job_frame_slot) % 15 + 15) % 15);
  endfunction

  function automatic int round_saturate(int value);
    int shift;
    int result;
    shift = job_long ? 2 : 1;
    result = (value + (1 << (shift - 1))) >>> shift;
    if (result > 4095) begin
      result = 4095;
    end
    if (result < -4096) begin
      result = -4096;
    end
    return result;
  endfunction

  // Model of one pass
  function automatic void model_pass(bit first);
    int b;
    int phi;
    int base;
    int length;
    b = window_slot();
    phi = code_phase(b);
    base = job_position + 5120 * b;
    length = coherent_length();
    for (int k = 0; k < 8; k++) begin
      int code;
      code = 16 * (8 * job_group + k);
      for (int h = 0; h < H; h++) begin
        for (int period = 0; period < job_periods; period++) begin
          int sum_i;
          int sum_q;
          longint energy;
          sum_i = 0;
          sum_q = 0;
          for (int c = period * length; c < (period + 1) * length; c++) begin
            int i;
            int m;
            int si;
            int sq;
            i = phi + h / 2 + c;
            m = base + 2 * (i - phi) + h - H / 2;
            si = chip_real(code, i % FRAME);
            sq = chip_imaginary(code, i % FRAME);
            sum_i += sample_real(m) * si + sample_imaginary(m) * sq;
            sum_q += sample_imaginary(m) * si - sample_real(m) * sq;
          end
          if (sum_i > 32767 || sum_i < -32768 || sum_q > 32767 || sum_q < -32768) begin
            $error("model: 16-bit sum exceeded at code %0d hypothesis %0d", k, h);
            errors++;
          end
          energy = longint'(round_saturate(sum_i)) ** 2 + longint'(round_saturate(sum_q)) ** 2;
          energy = energy >> job_shift;
          if (first && period == 0) begin
            model_energy[k][h] = energy;
          end else begin
            model_energy[k][h] += energy;
            if (model_energy[k][h] > ENERGY_MAX) begin
              model_energy[k][h] = ENERGY_MAX;
            end
          end
        end
      end
    end
  endfunction

  // Signals: an optional pilot of code k and hypothesis h, plus uniform noise
  function automatic byte clip_sample(int i_value, int q_value);
    byte result;
    if (i_value > 7) i_value = 7;
    if (i_value < -8) i_value = -8;
    if (q_value > 7) q_value = 7;
    if (q_value < -8) q_value = -8;
    result[3:0] = 4'(i_value);
    result[7:4] = 4'(q_value);
    return result;
  endfunction

  function automatic void make_burst(int pilot_code, int pilot_hypothesis, int amplitude, int noise);
    int b;
    int start;
    samples = new[job_slots * 5120 + 512];
    b = window_slot();
    if (b < 0) begin
      b = 0;
    end
    // Sample p + 5,120 b + 2 (i - phi) + d(h) carries code chip i.
    start = job_position + 5120 * b - 2 * code_phase(b) + pilot_hypothesis - H / 2;
    start = ((start % (2 * FRAME)) + 2 * FRAME) % (2 * FRAME);
    for (int m = 0; m < samples.size(); m++) begin
      int i_value;
      int q_value;
      int offset;
      int chip;
      i_value = 0;
      q_value = 0;
      if (noise > 0) begin
        i_value = int'($urandom_range(2 * noise)) - noise;
        q_value = int'($urandom_range(2 * noise)) - noise;
      end
      if (amplitude != 0) begin
        int code;
        code = 16 * (8 * job_group + pilot_code);
        offset = ((m - start) % (2 * FRAME) + 2 * FRAME) % (2 * FRAME);
        chip = offset / 2;
        i_value += amplitude * chip_real(code, chip);
        q_value += amplitude * chip_imaginary(code, chip);
      end
      samples[m] = clip_sample(i_value, q_value);
    end
  endfunction

  // Expected result: first strict maximum in the order k, then h; second is the largest of the others
  function automatic void model_result(output int best_code, output int best_hypothesis,
                                       output longint best, output longint second);
    best_code = 0;
    best_hypothesis = 0;
    best = model_energy[0][0];
    for (int k = 0; k < 8; k++) begin
      for (int h = 0; h < H; h++) begin
        if (model_energy[k][h] > best) begin
          best = model_energy[k][h];
          best_code = k;
          best_hypothesis = h;
        end
      end
    end
    second = 0;
    for (int k = 0; k < 8; k++) begin
      for (int h = 0; h < H; h++) begin
        if ((k != best_code || h != best_hypothesis) && model_energy[k][h] > second) begin
          second = model_energy[k][h];
        end
      end
    end
  endfunction

  // Sequencer side
  // Inputs change at the falling edge and outputs are read there, so the bench never races the DUT.
  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic run_setup(output bit failed);
    int cycles;
    group      = 6'(job_group);
    frame_slot = 4'(job_frame_slot);
    position   = 13'(job_position);
    slots      = 4'(job_slots);
    long_period = job_long;
    periods    = 4'(job_periods);
    cfg_shift  = 5'(job_shift);
    chip_check = 1'b0;
    pulse(setup_start);
    group      = 'x;
    frame_slot = 'x;
    position   = 'x;
    slots      = 'x;
    long_period = 1'bx;
    periods    = 'x;
    cycles = 0;
    while (!setup_done && !setup_error) begin
      @(negedge clk);
      cycles++;
      if (cycles > SETUP_CYCLES_MAX) begin
        $error("setup took more than %0d cycles", SETUP_CYCLES_MAX);
        errors++;
        break;
      end
    end
    failed = setup_error;
    if (setup_done) begin
      chip_group       = job_group;
      chip_index       = code_phase(window_slot());
      chips_after_wrap = 0;
      chip_check       = 1'b1;
    end
    if (cycles > setup_cycles_worst) begin
      setup_cycles_worst = cycles;
    end
    if (setup_done && setup_error) begin
      $error("setup_done and setup_error together");
      errors++;
    end
  endtask

  // Sends the burst with chip_valid low on about gap_percent of the cycles.
  // A pass with abort_after >= 0 is cut there by an abort pulse.
  task automatic run_pass(bit first, int gap_percent, int abort_after);
    int chips;
    int cycles;
    first_pass = first;
    pulse(pass_start);
    first_pass = 1'bx;
    repeat (3) @(negedge clk);
    chips = samples.size() / 2;
    for (int c = 0; c < chips; c++) begin
      while (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
        chip_valid = 1'b0;
        chip_data  = 'x;
        chip_first = 1'bx;
        chip_last  = 1'bx;
        @(negedge clk);
      end
      if (c == abort_after) begin
        chip_valid = 1'b0;
        pulse(abort);
        return;
      end
      chip_valid = 1'b1;
      chip_data  = {samples[2 * c + 1], samples[2 * c]};
      chip_first = c == 0;
      chip_last  = c == chips - 1;
      @(negedge clk);
      if (pass_done) begin
        $error("pass_done before the last chip");
        errors++;
      end
    end
    chip_valid = 1'b0;
    chip_data  = 'x;
    chip_first = 1'bx;
    chip_last  = 1'bx;
    cycles = 0;
    while (!pass_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        $error("no pass_done");
        errors++;
        break;
      end
    end
  endtask

  task automatic check_memory(string name);
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < 8; k++) begin
      for (int h = 0; h < H; h++) begin
        logic [31:0] word;
        word = dut.u_energy.u_cpich_energy.u_macro.memory[k * H + h];
        if (word !== model_energy[k][h][31:0]) begin
          if (mismatches < 4) begin
            $error("%s: F(%0d, %0d) is %0d, expected %0d", name, k, h, word, model_energy[k][h]);
          end
          mismatches++;
        end
      end
    end
    errors += mismatches;
  endtask

  task automatic check_result(string name, int expected_code = -1, int expected_hypothesis = -1);
    int best_code;
    int best_hypothesis;
    longint best;
    longint second;
    int cycles;
    model_result(best_code, best_hypothesis, best, second);
    pulse(result_start);
    cycles = 0;
    while (!result_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 8 * H + 10) begin
        $error("%s: no result_done", name);
        errors++;
        return;
      end
    end
    @(negedge clk);
    if (code_index !== 3'(best_code) || hypothesis !== 5'(best_hypothesis)
        || energy_best !== best[31:0] || energy_second !== second[31:0]) begin
      $error("%s: result (%0d, %0d) %0d %0d, expected (%0d, %0d) %0d %0d", name,
             code_index, hypothesis, energy_best, energy_second,
             best_code, best_hypothesis, best, second);
      errors++;
    end
    // A pilot at hypothesis h fills both samples of each chip, so h + 1 sees it as well.
    if (expected_code >= 0 && (best_code != expected_code || best_hypothesis < expected_hypothesis
                               || best_hypothesis > expected_hypothesis + 1)) begin
      $error("%s: the pilot at (%0d, %0d) was not found, model gives (%0d, %0d)", name,
             expected_code, expected_hypothesis, best_code, best_hypothesis);
      errors++;
    end
    $display("%s: code %0d hypothesis %0d best %0d second %0d", name, code_index, hypothesis,
             energy_best, energy_second);
  endtask

  // One job of several passes over the same burst
  task automatic run_job(string name, int passes, int gap_percent,
                         int expected_code = -1, int expected_hypothesis = -1);
    bit failed;
    for (int pass = 0; pass < passes; pass++) begin
      run_setup(failed);
      if (failed) begin
        $error("%s: setup found no window, the model found slot %0d", name, window_slot());
        errors++;
        return;
      end
      run_pass(pass == 0, gap_percent, -1);
      model_pass(pass == 0);
      check_memory($sformatf("%s pass %0d", name, pass));
    end
    check_result(name, expected_code, expected_hypothesis);
  endtask

  task automatic set_job(int g, int s, int p, int slot_count, bit long_value, int m, int shift);
    job_group = g;
    job_frame_slot = s;
    job_position = p;
    job_slots = slot_count;
    job_long = long_value;
    job_periods = m;
    job_shift = shift;
  endtask

  // Frame start x(n) to x(n + 17) of code n, over every generator and the given groups
  function automatic int frame_start_bits(int groups []);
    int count;
    count = 0;
    for (int k = 0; k < 8; k++) begin
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        bit seen [2];
        seen = '{0, 0};
        foreach (groups[j]) begin
          seen[x_sequence[16 * (8 * groups[j] + k) + bit_index]] = 1'b1;
        end
        count += seen[0] && seen[1];
      end
    end
    return count;
  endfunction

  // Tests
  initial begin
    int seed;
    int wrap_groups [];
    int pilot_code;
    int pilot_hypothesis;
    bit failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_sequences();

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // Clean pilot, one pass, even window start
    set_job(17, 3, 2000, 2, 0, 2, 0);
    pilot_code = 5;
    pilot_hypothesis = H / 2 + 1;
    make_burst(pilot_code, pilot_hypothesis, 5, 0);
    run_job("clean pilot", 1, 0, pilot_code, pilot_hypothesis);

    // Noisy pilot, two passes, gaps, odd window start
    set_job(63, 11, 4097, 3, 1, 3, 3);
    pilot_code = 7;
    pilot_hypothesis = 0;
    make_burst(pilot_code, pilot_hypothesis, 3, 3);
    run_job("noisy pilot with gaps", 2, 30, pilot_code, pilot_hypothesis);

    // Window from slot 1 because p < H/2, and a code phase of 35,840 chips that
    // wraps the code at 38,400 inside the window; group 63 makes this the longest setup.
    // The generators reload their saved frame start at the wrap. Groups 30, 33 and 49
    // give most of its 144 bits both values, and set bit 15 of generator 1 in 30 and 33.
    wrap_groups = '{63, 30, 33, 49};
    foreach (wrap_groups[j]) begin
      string name;
      name = $sformatf("frame wrap group %0d", wrap_groups[j]);
      set_job(wrap_groups[j], 2, H / 2 - 1, 3, 1, 3, 1);
      pilot_code = (2 + 3 * j) % 8;
      pilot_hypothesis = H - 1 - j;
      make_burst(pilot_code, pilot_hypothesis, 4, 2);
      if (window_slot() != 1 || code_phase(1) != 35840) begin
        $error("%s: case is set up wrongly", name);
        errors++;
      end
      run_job(name, 1, 10, pilot_code, pilot_hypothesis);
      if (chips_after_wrap < 18) begin
        $error("%s: %0d generator chips checked after the frame restart, expected 18 or more",
               name, chips_after_wrap);
        errors++;
      end
    end
    $display("frame start bits seen as 0 and as 1: %0d of 144", frame_start_bits(wrap_groups));

    // Full-scale pilot at N_coh 1,024
    set_job(0, 0, 5119, 4, 1, 4, 0);
    pilot_code = 0;
    pilot_hypothesis = H / 2;
    make_burst(pilot_code, pilot_hypothesis, 8, 0);
    run_job("full-scale pilot", 1, 0, pilot_code, pilot_hypothesis);

    // Window ending on the last sample of the burst, so the bank finishes after chip_last
    set_job(50, 6, 1540 - 3 * H / 2, 1, 0, 4, 2);
    pilot_code = 1;
    pilot_hypothesis = 2;
    make_burst(pilot_code, pilot_hypothesis, 3, 2);
    run_job("window at the end", 1, 20, pilot_code, pilot_hypothesis);

    // All zero: every energy ties at 0
    set_job(9, 14, 300, 1, 0, 1, 0);
    make_burst(0, 0, 0, 0);
    run_job("all zero", 1, 5, 0, 0);

    // Energy saturation: preset every word near 2^32 - 1, then add a later pass
    set_job(33, 7, 1234, 2, 0, 4, 0);
    make_burst(3, 4, 7, 0);
    run_job("before saturation", 1, 0);
    for (int k = 0; k < 8; k++) begin
      for (int h = 0; h < H; h++) begin
        model_energy[k][h] = 64'hffff0000 + longint'(k * H) + longint'(h);
        dut.u_energy.u_cpich_energy.u_macro.memory[k * H + h] = model_energy[k][h][31:0];
      end
    end
    run_setup(failed);
    run_pass(0, 0, -1);
    model_pass(0);
    check_memory("saturation");
    check_result("saturation");

    // Window that fits nowhere
    set_job(1, 0, 100, 1, 1, 3, 0);
    run_setup(failed);
    if (!failed) begin
      $error("window of 3,072 chips in one slot was accepted");
      errors++;
    end

    // Abort in mid-window, then a full job on the same burst
    set_job(21, 5, 3000, 2, 0, 3, 2);
    make_burst(6, 3, 4, 2);
    run_setup(failed);
    run_pass(1, 10, 2500);
    repeat (5) @(negedge clk);
    run_job("after abort", 1, 10, 6, 3);

    // Random jobs
    for (int job = 0; job < 8; job++) begin
      int slot_count;
      int m;
      int p;
      bit long_value;
      slot_count = $urandom_range(1, 4);
      long_value = 1'($urandom_range(1));
      m = $urandom_range(1, 6);
      while (m > 1 && (m << (long_value ? 11 : 10)) + 3 * H / 2 > slot_count * 5120 + 516) begin
        m--;
      end
      // Mostly positions that fit somewhere, some anywhere
      p = $urandom_range(5119);
      if (job % 4 != 3) begin
        p = p % (slot_count * 5120 + 517 - (m << (long_value ? 11 : 10)) - 3 * H / 2 - H / 2) + H / 2;
        p = p % 5120;
      end
      set_job($urandom_range(63), $urandom_range(14), p, slot_count, long_value, m, $urandom_range(6));
      pilot_code = $urandom_range(7);
      pilot_hypothesis = $urandom_range(H - 1);
      make_burst(pilot_code, pilot_hypothesis, $urandom_range(1, 3), $urandom_range(5));
      if (window_slot() < 0) begin
        run_setup(failed);
        if (!failed) begin
          $error("random job %0d: setup accepted a window that fits nowhere", job);
          errors++;
        end
      end else begin
        run_job($sformatf("random job %0d", job), $urandom_range(1, 2), $urandom_range(40));
      end
    end

    if (errors == 0) begin
      $display("longest setup: %0d cycles", setup_cycles_worst);
      $display("step3_tb PASS (HYPOTHESES %0d, seed %0d)", H, seed);
      $finish;
    end else begin
      $fatal(1, "step3_tb FAIL: %0d errors (HYPOTHESES %0d, seed %0d)", errors, H, seed);
    end
  end

endmodule
