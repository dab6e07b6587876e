// Read-modify-write slice at the pins of one profile macro

module profile_slice (
  input  logic               clk,
  input  logic               reset,

  // Commands for the next cycle
  input  logic               read_request,
  input  logic [7:0]         read_address,
  input  logic               write_request,
  input  logic [7:0]         write_address,

  // Operands of the word read two cycles earlier
  input  logic               fresh,
  input  logic [7:0][15:0]   energy,

  input  logic [2:0]         lane,
  output logic [15:0]        lane_energy,

  // Macro pins
  output logic               memory_enable,
  output logic               memory_write,
  output logic [7:0]         memory_address,
  output logic [127:0]       memory_write_data,
  input  logic [127:0]       memory_read_data
);

  // Macro controls straight from flip-flops
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= read_request | write_request;
      memory_write <= write_request;
    end
    memory_address <= write_request ? write_address : read_address;
  end

  logic [7:0][15:0] stored;

  always_ff @(posedge clk) begin
    stored <= memory_read_data;
  end

  // Saturating add
  always_ff @(posedge clk) begin
    for (int position = 0; position < 8; position++) begin
      logic [16:0] total;
      total = {1'b0, stored[position]} + {1'b0, energy[position]};
      if (fresh) begin
        memory_write_data[16 * position +: 16] <= energy[position];
      end else begin
        memory_write_data[16 * position +: 16] <= total[16] ? 16'hffff : total[15:0];
      end
    end
  end

  // Position select for the peak search
  always_ff @(posedge clk) begin
    lane_energy <= stored[lane];
  end

endmodule
