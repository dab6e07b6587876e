// Two-port register file, 32 words of 46 bits, one clock

module regfile_32x46 (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             write,
  input  logic [4:0] write_address,
  input  logic [45:0] write_data,
  input  logic             read,
  input  logic [4:0] read_address,
  output logic [45:0] read_data
);

  // Each port's clock runs only in cycles with an access on that port
  logic write_clk;
  logic read_clk;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_32x46 u_macro (
    .wclk     (write_clk),
    .wen_in   (write),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({46{1'b1}}),
    .rclk     (read_clk),
    .ren_in   (read),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
