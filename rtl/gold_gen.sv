// Downlink scrambling code generator for one primary code

module gold_gen (
  input  logic clk,
  input  logic test_enable,
  input  logic load,
  input  logic jump_x,
  input  logic jump_y,
  input  logic save,
  input  logic restart,
  input  logic advance,
  output logic chip_i,
  output logic chip_q
);

  // Bit j of each register holds x(i + j) or y(i + j) for the current chip i.
  logic [17:0] x_state;
  logic [17:0] y_state;
  logic [17:0] x_frame_start;

  function automatic logic [17:0] x_step(input logic [17:0] state);
    return {state[0] ^ state[7], state[17:1]};
  endfunction

  function automatic logic [17:0] y_step(input logic [17:0] state);
    return {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
  endfunction

  function automatic logic [17:0] x_jump(input logic [17:0] state);
    logic [17:0] result;
    result = state;
    for (int chip = 0; chip < 16; chip++) begin
      result = x_step(result);
    end
    return result;
  endfunction

  function automatic logic [17:0] y_jump(input logic [17:0] state);
    logic [17:0] result;
    result = state;
    for (int chip = 0; chip < 16; chip++) begin
      result = y_step(result);
    end
    return result;
  endfunction

  // State update
  always_ff @(posedge clk) begin
    if (load) begin
      x_state <= 18'h00001;
      y_state <= 18'h3ffff;
    end else if (restart) begin
      x_state <= x_frame_start;
      y_state <= 18'h3ffff;
    end else if (advance) begin
      x_state <= x_step(x_state);
      y_state <= y_step(y_state);
    end else begin
      if (jump_x) begin
        x_state <= x_jump(x_state);
      end
      if (jump_y) begin
        y_state <= y_jump(y_state);
      end
    end
  end

  // The frame start is saved once per job, so its clock runs only then
  logic save_clk;

  clock_gate u_gate_save (
    .clk         (clk),
    .enable      (save),
    .test_enable (test_enable),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    if (save) begin
      x_frame_start <= x_state;
    end
  end

  // Real and imaginary chips
  // The imaginary chip is the code 131,072 chips later, which reduces to these taps.
  assign chip_i = x_state[0] ^ y_state[0];
  assign chip_q = (x_state[4] ^ x_state[6] ^ x_state[15])
                ^ (y_state[5] ^ y_state[6] ^ y_state[8] ^ y_state[9] ^ y_state[10]
                 ^ y_state[11] ^ y_state[12] ^ y_state[13] ^ y_state[14] ^ y_state[15]);

endmodule
