// Reset synchronizer: asserts at once, releases after STAGES clock edges

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= '1;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b0};
    end
  end

  assign reset = stages[STAGES-1];

endmodule
