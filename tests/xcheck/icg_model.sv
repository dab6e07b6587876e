// Behavioral model of the kit's integrated clock gate, for the four-state simulation

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // An unknown latched enable keeps the gated clock low. A plain AND would give
  // a 0-to-X step, which the simulator takes as a rising edge, and that edge
  // would reset the flops behind a gate that may stay shut in silicon.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
