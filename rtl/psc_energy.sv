// Energy of four correlations per cycle, two cycles of latency

module psc_energy (
  input  logic              clk,
  input  logic [3:0]        shift,
  input  logic [3:0][11:0]  correlation_i,
  input  logic [3:0][11:0]  correlation_q,
  output logic [3:0][15:0]  energy
);

  // I^2 + Q^2, at most 2^23
  logic [3:0][23:0] magnitude;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [23:0] value_i;
      logic signed [23:0] value_q;
      value_i = 24'($signed(correlation_i[lane]));
      value_q = 24'($signed(correlation_q[lane]));
      magnitude[lane] <= value_i * value_i + value_q * value_q;
    end
  end

  // Shift and saturate
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [23:0] shifted;
      shifted = magnitude[lane] >> shift;
      energy[lane] <= |shifted[23:16] ? 16'hffff : shifted[15:0];
    end
  end

endmodule
