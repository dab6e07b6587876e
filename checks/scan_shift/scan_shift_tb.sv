// Scan shift through every chain of the stitched netlist

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_SHIFTS = 64;
  localparam time PERIOD = 10ns;

  logic tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [31:0] res_data;
  wire  cmd_ready;
  wire  res_valid;
  wire  res_last;
  wire  smem_tready;

  // Both clocks come from the one tester clock in shift mode
  srch u_srch (
    .clk_srch    (tester_clock),
    .clk_smem    (tester_clock),
    .rst_srch_n  (1'b1),
    .rst_smem_n  (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smem_tdata  (64'd0),
    .smem_tvalid (1'b0),
    .smem_tlast  (1'b0),
    .smem_tready (smem_tready),
    .cmd_data    (32'd0),
    .cmd_valid   (1'b0),
    .cmd_last    (1'b0),
    .cmd_ready   (cmd_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (1'b0)
  );

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  bit traced [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH + EXTRA_SHIFTS];
  logic observed [CHAINS][2 * MAX_LENGTH + EXTRA_SHIFTS];

  // Expected chains, one line each: chain, length, inverted, traced
  task automatic read_chains();
    string path;
    string line;
    int file;
    int index;
    int length;
    int inverted;
    int ok;
    int lines = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %d", index, length, inverted, ok) != 4) $fatal(1, "bad line in %s: %s", path, line);
      if (index < 0 || index >= CHAINS || length > MAX_LENGTH) $fatal(1, "chain out of range in %s: %s", path, line);
      expected_length[index] = length;
      expected_inverted[index] = inverted[0];
      traced[index] = ok[0];
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) $fatal(1, "%s lists %0d chains, expected %0d", path, lines, CHAINS);
  endtask

  int shifts;
  int failures = 0;

  initial begin
    automatic int longest = 0;
    read_chains();
    foreach (expected_length[chain]) longest = (expected_length[chain] > longest) ? expected_length[chain] : longest;
    // Two chain loads, so that a whole load of pattern comes out of the longest chain
    shifts = 2 * longest + EXTRA_SHIFTS;
    foreach (pattern[chain, bit_index]) pattern[chain][bit_index] = $urandom_range(1, 0);

    // Shift: new scan_in bits after each falling edge, scan_out sampled before the next rising edge
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][shift];
      @(posedge tester_clock);
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][shift] = scan_out[chain];
    end

    // Judge each chain
    // The flops start unknown, so scan_out stays X until the first bit arrives: the number of X
    // samples before it is the measured length less one.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unknown = 0;
      automatic int measured;
      automatic int compared = 0;
      automatic int mismatches = 0;
      automatic int first_mismatch = -1;
      while (unknown < shifts && $isunknown(observed[chain][unknown])) unknown++;
      measured = (unknown == shifts) ? -1 : unknown + 1;
      if (measured > 0) begin
        for (int shift = measured - 1; shift < shifts; shift++) begin
          automatic logic expected_bit;
          expected_bit = pattern[chain][shift - measured + 1] ^ expected_inverted[chain];
          compared++;
          if (observed[chain][shift] !== expected_bit) begin
            mismatches++;
            if (first_mismatch < 0) first_mismatch = shift;
          end
        end
      end
      $display("chain %2d: expected %4d flops%s, measured %4d, %4d bits compared, %0d wrong%s",
               chain, expected_length[chain], expected_inverted[chain] ? " (inverting)" : "", measured,
               compared, mismatches, first_mismatch < 0 ? "" : $sformatf(", first at shift %0d", first_mismatch));
      if (!traced[chain]) begin
        $error("chain %0d: the trace found it broken or ending at the wrong port", chain);
        failures++;
      end else if (measured < 0) begin
        $error("chain %0d: scan_out stayed unknown for all %0d shifts", chain, shifts);
        failures++;
      end else if (measured != expected_length[chain]) begin
        $error("chain %0d: %0d flops measured, %0d expected", chain, measured, expected_length[chain]);
        failures++;
      end else if (mismatches != 0 || compared == 0) begin
        $error("chain %0d: pattern not intact, %0d of %0d bits wrong", chain, mismatches, compared);
        failures++;
      end
    end

    if (failures) $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains, %0d shifts at %0d ns", CHAINS, shifts, PERIOD / 1ns);
    $finish;
  end

endmodule
