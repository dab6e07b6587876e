// Two-stage synchronizer for a level

module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    if (reset) begin
      stages <= {2{RESET_VALUE}};
    end else begin
      stages <= {stages[0], data_in};
    end
  end

  assign data_out = stages[1];

endmodule
