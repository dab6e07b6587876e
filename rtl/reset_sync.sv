// Reset synchronizer: asserts at once, releases after two clock edges

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  assign reset = stages[1];

endmodule
