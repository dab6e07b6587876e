// Single-port SRAM, 128 words of 64 bits

module sram_128x64 (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             enable,
  input  logic             write,
  input  logic [6:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro's clock runs only in cycles with an access, because its model charges every edge
  logic macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
