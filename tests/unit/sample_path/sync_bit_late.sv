// Synchronizer model for the unit testbench: a change reaches the first stage one cycle late at
// random, as it can when it arrives close to the clock edge. Each bit of a Gray pointer is late
// on its own, so the far side also sees the skew between bits.

module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);
  timeunit 1ps;
  timeprecision 1ps;

  logic [1:0] stages;
  bit         held = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      stages <= {2{RESET_VALUE}};
      held = 1'b0;
    end else if (data_in !== stages[0] && !held && $urandom % 2 == 1) begin
      stages <= {stages[0], stages[0]};
      held = 1'b1;
    end else begin
      stages <= {stages[0], data_in};
      held = 1'b0;
    end
  end

  assign data_out = stages[1];

endmodule
