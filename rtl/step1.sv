// Step 1: primary sync matched filter, slot profile and peak list

module step1 (
  input  logic              clk,
  input  logic              test_enable,
  input  logic              reset,
  input  logic [3:0]        cfg_shift,
  input  logic [15:0]       cfg_floor,

  input  logic              pass_start,
  input  logic              first_pass,
  input  logic [3:0]        slots,
  input  logic              abort,
  output logic              pass_done,

  input  logic              quad_valid,
  input  logic [31:0]       quad_data,
  // The pass length follows from slots, so the group markers are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              quad_first,
  input  logic              quad_last,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              scan_start,
  output logic              scan_done,
  output logic [7:0]        peak_valid,
  output logic [7:0][12:0]  peak_position,
  output logic [7:0][15:0]  peak_energy,
  output logic [15:0]       update_cycles
);

  // Boundary registers
  logic        pass_active;
  logic        pass_active_next;
  logic        start;
  logic        start_first;
  logic [3:0]  start_slots;
  logic        stop;
  logic        scan;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic [3:0]  next_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      stop <= 1'b0;
      scan <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      start <= pass_start;
      stop <= abort;
      scan <= scan_start;
      sample_valid <= quad_valid & pass_active_next;
    end
    start_first <= first_pass;
    start_slots <= slots;
    sample_data <= quad_data;
    next_shift <= cfg_shift;
  end

  // Pass state
  logic [7:0] lead_count;
  logic [3:0] energy_shift;
  logic       flush;

  assign flush = reset | stop;
  assign pass_active_next = !flush && (start || (pass_active && !pass_done));

  always_ff @(posedge clk) begin
    pass_active <= pass_active_next;
  end

  // The first 128 quads only fill the filter.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      lead_count <= '0;
    end else if (sample_valid && !lead_count[7]) begin
      lead_count <= lead_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      energy_shift <= next_shift;
    end
  end

  // Matched filter and energy
  logic             correlation_valid;
  logic [3:0][11:0] correlation_i;
  logic [3:0][11:0] correlation_q;
  logic [3:0][15:0] energy;

  psc_mf u_psc_mf (
    .clk              (clk),
    .test_enable      (test_enable),
    .reset            (flush),
    .quad_valid       (sample_valid),
    .quad_keep        (lead_count[7]),
    .quad_data        (sample_data),
    .correlation_valid(correlation_valid),
    .correlation_i    (correlation_i),
    .correlation_q    (correlation_q)
  );

  psc_energy u_psc_energy (
    .clk          (clk),
    .shift        (energy_shift),
    .correlation_i(correlation_i),
    .correlation_q(correlation_q),
    .energy       (energy)
  );

  // Profile and peak list
  logic        scan_valid;
  logic [15:0] scan_energy;

  profile_acc #(
    .ENERGY_LATENCY(2)
  ) u_profile_acc (
    .clk              (clk),
    .test_enable      (test_enable),
    .reset            (reset),
    .pass_start       (start),
    .first_pass       (start_first),
    .slots            (start_slots),
    .abort            (stop),
    .pass_done        (pass_done),
    .update_cycles    (update_cycles),
    .correlation_valid(correlation_valid),
    .energy           (energy),
    .scan_start       (scan),
    .scan_valid       (scan_valid),
    .scan_energy      (scan_energy)
  );

  peak_list u_peak_list (
    .clk           (clk),
    .reset         (reset),
    .clear         (scan),
    .value_valid   (scan_valid),
    .value         (scan_energy),
    .floor         (cfg_floor),
    .done          (scan_done),
    .entry_valid   (peak_valid),
    .entry_position(peak_position),
    .entry_energy  (peak_energy)
  );

endmodule
