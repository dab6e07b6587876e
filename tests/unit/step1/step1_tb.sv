// Unit testbench of step1 against the step-1 arithmetic of the interface specification

module step1_tb;

  localparam int PERIOD_PS = 930;
  localparam int POSITIONS = 5120;
  localparam int MAX_SLOTS = 3;
  localparam int MAX_SAMPLES = MAX_SLOTS * POSITIONS + 512;
  localparam int WATCHDOG_CYCLES = 400000;

  localparam int INNER [16] = '{1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1};
  localparam int OUTER [16] = '{1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1};

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [3:0] cfg_shift = '0;
  logic [15:0] cfg_floor = '0;
  logic pass_start = 1'b0;
  logic first_pass = 1'b0;
  logic [3:0] slots = '0;
  logic abort = 1'b0;
  logic pass_done;
  logic quad_valid = 1'b0;
  logic [31:0] quad_data = '0;
  logic quad_first = 1'b0;
  logic quad_last = 1'b0;
  logic scan_start = 1'b0;
  logic scan_done;
  logic [7:0] peak_valid;
  logic [7:0][12:0] peak_position;
  logic [7:0][15:0] peak_energy;
  logic [15:0] update_cycles;

  always #(PERIOD_PS / 2) clk = ~clk;

  step1 dut (
    .clk          (clk),
    .reset        (reset),
    .cfg_shift    (cfg_shift),
    .cfg_floor    (cfg_floor),
    .pass_start   (pass_start),
    .first_pass   (first_pass),
    .slots        (slots),
    .abort        (abort),
    .pass_done    (pass_done),
    .quad_valid   (quad_valid),
    .quad_data    (quad_data),
    .quad_first   (quad_first),
    .quad_last    (quad_last),
    .scan_start   (scan_start),
    .scan_done    (scan_done),
    .peak_valid   (peak_valid),
    .peak_position(peak_position),
    .peak_energy  (peak_energy),
    .update_cycles(update_cycles),
    .test_enable  (1'b0)
  );

  // Error count and cycle count
  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > longint'(WATCHDOG_CYCLES)) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $fatal(1);
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Reference state
  int sample_i [MAX_SAMPLES];
  int sample_q [MAX_SAMPLES];
  int expected_i [MAX_SLOTS * POSITIONS];
  int expected_q [MAX_SLOTS * POSITIONS];
  int expected_energy [MAX_SLOTS * POSITIONS];
  int profile [POSITIONS];
  int pass_slots;
  int pass_shift;
  int expected_cycles;

  function automatic int code(input int chip);
    return OUTER[chip / 16] * INNER[chip % 16];
  endfunction

  // Burst: noise, then the primary code at chosen timings in every slot
  task automatic make_burst(input int slot_count, input int noise, input int strength,
                            input int timing_a, input int timing_b, input bit impulses);
    int length;
    length = slot_count * POSITIONS + 512;
    for (int n = 0; n < length; n++) begin
      sample_i[n] = noise == 0 ? 0 : $urandom_range(2 * noise) - noise;
      sample_q[n] = noise == 0 ? 0 : $urandom_range(2 * noise) - noise;
    end
    if (impulses) begin
      for (int n = 37; n < length; n += 613) begin
        sample_i[n] = (n / 613) % 2 == 0 ? 7 : -8;
        sample_q[n] = (n / 613) % 3 == 0 ? -8 : 5;
      end
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      for (int chip = 0; chip < 256; chip++) begin
        for (int half = 0; half < 2; half++) begin
          int at;
          at = slot * POSITIONS + timing_a + 2 * chip + half;
          sample_i[at] += strength * code(chip);
          sample_q[at] += strength * code(chip);
          at = slot * POSITIONS + timing_b + 2 * chip + half;
          if (at < length) begin
            sample_i[at] -= (strength / 2) * code(chip);
            sample_q[at] += (strength / 2) * code(chip);
          end
        end
      end
    end
    for (int n = 0; n < length; n++) begin
      sample_i[n] = sample_i[n] > 7 ? 7 : sample_i[n] < -8 ? -8 : sample_i[n];
      sample_q[n] = sample_q[n] > 7 ? 7 : sample_q[n] < -8 ? -8 : sample_q[n];
    end
  endtask

  // Direct 256-chip correlation, energy and profile update
  task automatic reference_pass(input int slot_count, input int shift, input bit first);
    for (int n = 0; n < slot_count * POSITIONS; n++) begin
      int sum_i;
      int sum_q;
      longint magnitude;
      int energy;
      sum_i = 0;
      sum_q = 0;
      for (int chip = 0; chip < 256; chip++) begin
        sum_i += code(chip) * sample_i[n + 2 * chip];
        sum_q += code(chip) * sample_q[n + 2 * chip];
      end
      expected_i[n] = sum_i;
      expected_q[n] = sum_q;
      magnitude = (longint'(sum_i) * sum_i + longint'(sum_q) * sum_q) >> shift;
      energy = magnitude > 65535 ? 65535 : int'(magnitude);
      expected_energy[n] = energy;
      if (first && n < POSITIONS) begin
        profile[n] = energy;
      end else begin
        profile[n % POSITIONS] = profile[n % POSITIONS] + energy > 65535
                               ? 65535 : profile[n % POSITIONS] + energy;
      end
    end
  endtask

  // Drive one pass; gap_percent of cycles carry no quad
  task automatic run_pass(input int slot_count, input int shift, input bit first,
                          input int gap_percent, input int abort_after);
    int quads;
    longint first_kept;
    longint last_kept;
    quads = slot_count * 1280 + 128;
    pass_slots = slot_count;
    pass_shift = shift;
    @(posedge clk);
    cfg_shift <= 4'(shift);
    pass_start <= 1'b1;
    first_pass <= first;
    slots <= 4'(slot_count);
    @(posedge clk);
    pass_start <= 1'b0;
    first_pass <= 1'b0;
    cfg_shift <= 4'($urandom);
    repeat (3) @(posedge clk);
    for (int q = 0; q < quads; q++) begin
      while ($urandom_range(99) < gap_percent) begin
        quad_valid <= 1'b0;
        quad_data <= $urandom;
        @(posedge clk);
      end
      if (q == abort_after) begin
        quad_valid <= 1'b0;
        abort <= 1'b1;
        @(posedge clk);
        abort <= 1'b0;
        return;
      end
      quad_valid <= 1'b1;
      quad_first <= q == 0;
      quad_last <= q == quads - 1;
      for (int lane = 0; lane < 4; lane++) begin
        quad_data[8 * lane +: 4] <= 4'(sample_i[4 * q + lane]);
        quad_data[8 * lane + 4 +: 4] <= 4'(sample_q[4 * q + lane]);
      end
      if (q == 128) begin
        first_kept = cycle;
      end
      last_kept = cycle;
      @(posedge clk);
    end
    quad_valid <= 1'b0;
    quad_first <= 1'b0;
    quad_last <= 1'b0;
    quad_data <= $urandom;
    if (first) begin
      expected_cycles = 0;
    end
    expected_cycles += int'(last_kept - first_kept) + 1;
    fork
      begin
        @(posedge clk iff pass_done);
      end
      begin
        repeat (200) @(posedge clk);
        fail("pass_done missing");
      end
    join_any
    disable fork;
    @(posedge clk);
    if (update_cycles != 16'(expected_cycles)) begin
      fail($sformatf("update_cycles %0d, expected %0d", update_cycles, expected_cycles));
    end
    checks++;
  endtask

  // Internal monitors, left out on a netlist
  // Macro access state
  longint last_read [3][256];
  int read_parity = -1;
  int fresh_writes;
  logic scanning;

`ifndef GATE_LEVEL
  // Correlation and energy monitors
  int kept_count;
  int energy_count;
  logic [1:0] energy_pipe;

  always @(posedge clk) begin
    if (reset || pass_start) begin
      kept_count <= 0;
      energy_count <= 0;
      energy_pipe <= '0;
    end else begin
      energy_pipe <= {energy_pipe[0], dut.correlation_valid};
      if (dut.correlation_valid) begin
        for (int lane = 0; lane < 4; lane++) begin
          int n;
          n = 4 * kept_count + lane;
          if (int'($signed(dut.correlation_i[lane])) != expected_i[n]
              || int'($signed(dut.correlation_q[lane])) != expected_q[n]) begin
            fail($sformatf("correlation at n = %0d: %0d %0d, expected %0d %0d", n,
                           $signed(dut.correlation_i[lane]), $signed(dut.correlation_q[lane]),
                           expected_i[n], expected_q[n]));
          end
          checks++;
        end
        kept_count <= kept_count + 1;
      end
      if (energy_pipe[1]) begin
        for (int lane = 0; lane < 4; lane++) begin
          int n;
          n = 4 * energy_count + lane;
          if (dut.energy[lane] !== 16'(expected_energy[n])) begin
            fail($sformatf("energy at n = %0d: %0d, expected %0d", n, dut.energy[lane],
                           expected_energy[n]));
          end
          checks++;
        end
        energy_count <= energy_count + 1;
      end
    end
  end

  // Macro access rules

  function automatic void check_macro(input int bank, input logic enable, input logic write,
                                      input logic [7:0] address);
    if (enable === 1'b1 && write === 1'b0) begin
      last_read[bank][address] = cycle;
      if (!scanning) begin
        if (read_parity < 0) begin
          read_parity = int'(cycle % 2);
        end else if (int'(cycle % 2) != read_parity) begin
          fail($sformatf("profile %0d read off its slot", bank));
        end
      end
    end
    if (enable === 1'b1 && write === 1'b1) begin
      if (read_parity >= 0 && int'(cycle % 2) == read_parity) begin
        fail($sformatf("profile %0d write in a read slot", bank));
      end
      if (fresh_writes > 0) begin
        fresh_writes--;
      end else if (cycle - last_read[bank][address] > 4 || cycle == last_read[bank][address]) begin
        fail($sformatf("profile %0d word %0d written %0d cycles after its read", bank, address,
                       cycle - last_read[bank][address]));
      end
    end
    if (enable !== 1'b0 && enable !== 1'b1) begin
      fail($sformatf("profile %0d enable unknown", bank));
    end
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      check_macro(0, dut.u_profile_acc.u_profile0.enable, dut.u_profile_acc.u_profile0.write,
                  dut.u_profile_acc.u_profile0.address);
      check_macro(1, dut.u_profile_acc.u_profile1.enable, dut.u_profile_acc.u_profile1.write,
                  dut.u_profile_acc.u_profile1.address);
      check_macro(2, dut.u_profile_acc.u_profile2.enable, dut.u_profile_acc.u_profile2.write,
                  dut.u_profile_acc.u_profile2.address);
      if (dut.u_psc_mf.u_mf_delay64.write && dut.u_psc_mf.u_mf_delay64.read
          && dut.u_psc_mf.u_mf_delay64.write_address == dut.u_psc_mf.u_mf_delay64.read_address) begin
        fail("64-quad delay reads the word it writes");
      end
      if (dut.u_psc_mf.u_mf_delay32_lo.write && dut.u_psc_mf.u_mf_delay32_lo.read
          && dut.u_psc_mf.u_mf_delay32_lo.write_address
             == dut.u_psc_mf.u_mf_delay32_lo.read_address) begin
        fail("32-quad delay reads the word it writes");
      end
    end
  end

`endif

  // Peak list of the reference profile
  int last_count;

  task automatic check_peaks();
    int list_valid [8];
    int list_position [8];
    int list_energy [8];
    int count;
    for (int entry = 0; entry < 8; entry++) begin
      list_valid[entry] = 0;
      list_position[entry] = 0;
      list_energy[entry] = 0;
    end
    for (int t = 0; t < POSITIONS; t++) begin
      int left;
      int right;
      int slot;
      left = profile[(t + POSITIONS - 1) % POSITIONS];
      right = profile[(t + 1) % POSITIONS];
      if (profile[t] >= left && profile[t] >= right && profile[t] >= int'(cfg_floor)) begin
        slot = 8;
        for (int entry = 7; entry >= 0; entry--) begin
          if (list_valid[entry] == 0 || list_energy[entry] < profile[t]) begin
            slot = entry;
          end
        end
        for (int entry = 7; entry > slot; entry--) begin
          list_valid[entry] = list_valid[entry - 1];
          list_position[entry] = list_position[entry - 1];
          list_energy[entry] = list_energy[entry - 1];
        end
        if (slot < 8) begin
          list_valid[slot] = 1;
          list_position[slot] = t;
          list_energy[slot] = profile[t];
        end
      end
    end
    count = 0;
    for (int entry = 0; entry < 8; entry++) begin
      count += list_valid[entry];
      if (peak_valid[entry] !== 1'(list_valid[entry])
          || peak_position[entry] !== 13'(list_position[entry])
          || peak_energy[entry] !== 16'(list_energy[entry])) begin
        fail($sformatf("peak %0d: %0b %0d %0d, expected %0d %0d %0d", entry, peak_valid[entry],
                       peak_position[entry], peak_energy[entry], list_valid[entry],
                       list_position[entry], list_energy[entry]));
      end
      checks++;
    end
    $display("peaks: %0d valid, best %0d at %0d, last %0d at %0d", count, list_energy[0],
             list_position[0], list_energy[7], list_position[7]);
    last_count = count;
  endtask

  task automatic check_profile();
`ifndef GATE_LEVEL
    for (int t = 0; t < POSITIONS; t++) begin
      logic [127:0] word;
      int bank;
      bank = t / 2048;
      case (bank)
        0: word = dut.u_profile_acc.u_profile0.u_macro.memory[(t / 8) % 256];
        1: word = dut.u_profile_acc.u_profile1.u_macro.memory[(t / 8) % 256];
        default: word = dut.u_profile_acc.u_profile2.u_macro.memory[(t / 8) % 256];
      endcase
      if (word[16 * (t % 8) +: 16] !== 16'(profile[t])) begin
        fail($sformatf("profile at %0d: %0d, expected %0d", t, word[16 * (t % 8) +: 16], profile[t]));
      end
      checks++;
    end
`endif
  endtask

  task automatic run_scan();
    @(posedge clk);
    scan_start <= 1'b1;
    scanning = 1'b1;
    @(posedge clk);
    scan_start <= 1'b0;
    fork
      begin
        @(posedge clk iff scan_done);
      end
      begin
        repeat (POSITIONS + 100) @(posedge clk);
        fail("scan_done missing");
      end
    join_any
    disable fork;
    scanning = 1'b0;
    @(posedge clk);
    check_peaks();
  endtask

  // The same profile scanned again at another floor
  task automatic scan_at_floor(input int floor, input int count);
    $display("floor %0d", floor);
    cfg_floor <= 16'(floor);
    run_scan();
    if (last_count != count) begin
      fail($sformatf("floor %0d leaves %0d entries, expected %0d", floor, last_count, count));
    end
    cfg_floor <= '0;
  endtask

  task automatic check_outputs_known(input string when);
    if ($isunknown({pass_done, scan_done, peak_valid, peak_position, peak_energy, update_cycles})) begin
      fail($sformatf("output unknown %s", when));
    end
    checks++;
  endtask

  // Test sequence
  initial begin
    scanning = 1'b0;
    fresh_writes = 0;
    for (int bank = 0; bank < 3; bank++) begin
      for (int word = 0; word < 256; word++) begin
        last_read[bank][word] = -100;
      end
    end
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    check_outputs_known("right reset");
    if (peak_valid !== '0 || peak_position !== '0 || peak_energy !== '0 || update_cycles !== '0) begin
      fail("outputs not cleared by reset");
    end

    // Two slots, two passes, the second with gaps
    $display("job 1: S = 2, shift 4, noise with two timings");
    make_burst(2, 3, 2, 1234, 4321, 1'b0);
    reference_pass(2, 4, 1'b1);
    fresh_writes = 640;
    run_pass(2, 4, 1'b1, 0, -1);
    check_outputs_known("right pass");
    make_burst(2, 4, 2, 1234, 4321, 1'b0);
    reference_pass(2, 4, 1'b0);
    run_pass(2, 4, 1'b0, 30, -1);
    check_profile();
    run_scan();
    $display("update_cycles %0d", update_cycles);

    // Floors equal to entry 3 and between entries 5 and 6
    begin
      int equal;
      int between;
      equal = int'(peak_energy[3]);
      between = (int'(peak_energy[5]) + int'(peak_energy[6]) + 1) / 2;
      if (peak_energy[4] == peak_energy[3] || peak_energy[6] + 1 >= peak_energy[5]) begin
        fail("job 1 has no gap in the energies for the floors");
      end
      scan_at_floor(equal, 4);
      scan_at_floor(between, 6);
      scan_at_floor(0, 8);
    end

    // Strong code at shift 0: saturated energies, profile and ties
    $display("job 2: S = 3, shift 0, saturation and ties");
    make_burst(3, 1, 6, 100, 5000, 1'b0);
    reference_pass(3, 0, 1'b1);
    fresh_writes = 640;
    run_pass(3, 0, 1'b1, 5, -1);
    check_profile();
    run_scan();
    scan_at_floor(65535, 8);

    // Abort in mid-pass, then an impulse burst
    $display("job 3: abort, then S = 1, shift 2, impulses");
    make_burst(1, 0, 0, 7, 2600, 1'b1);
    reference_pass(1, 2, 1'b1);
    fresh_writes = 640;
    run_pass(1, 2, 1'b1, 10, 700);
    repeat (20) @(posedge clk);
    fresh_writes = 640;
    run_pass(1, 2, 1'b1, 10, -1);
    check_profile();
    run_scan();
    scan_at_floor(int'(peak_energy[7]), 8);
    scan_at_floor(int'(peak_energy[0]) + 1, 0);

    // Reset in mid-pass, then a full pass
    $display("job 4: reset in mid-pass, then S = 1, shift 7, peaks at the wrap");
    make_burst(1, 5, 3, 5119, 0, 1'b0);
    reference_pass(1, 7, 1'b1);
    fresh_writes = 640;
    fork
      run_pass(1, 7, 1'b1, 0, -1);
      begin
        repeat (900) @(posedge clk);
        reset <= 1'b1;
      end
    join_any
    disable fork;
    quad_valid <= 1'b0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    read_parity = -1;
    @(posedge clk);
    check_outputs_known("right mid-pass reset");
    if (peak_valid !== '0) begin
      fail("peak list not emptied by reset");
    end
    fresh_writes = 640;
    run_pass(1, 7, 1'b1, 0, -1);
    check_profile();
    run_scan();
    scan_at_floor(int'(peak_energy[0]), 1);
    scan_at_floor(int'(peak_energy[0]) + 1, 0);

    repeat (10) @(posedge clk);
    $display("%0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
