// Two neighboring hypothesis columns of the pilot correlator bank.
// Samples and code chips pass through on every chip step; the samples take one extra
// chip of delay here, which gives each pair its own timing. At the last chip of a period
// the 32 sums are copied into a shadow chain that shifts one half entry (I or Q) per
// cycle toward the head.

module cpich_column_pair (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,

  input  logic        step_in,
  input  logic        accumulate_in,
  input  logic        last_in,
  input  logic        clear_in,

  input  logic [15:0] code_in,
  input  logic [19:0] sample_in,
  output logic [15:0] code_out,
  output logic [19:0] sample_out,

  input  logic        shadow_shift,
  input  logic [15:0] chain_in,
  output logic [15:0] chain_out
);

  // Local control copies
  logic step;
  logic accumulate;
  logic last;
  logic clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      step       <= 1'b0;
      accumulate <= 1'b0;
      last       <= 1'b0;
      clear      <= 1'b0;
    end else begin
      step       <= step_in;
      accumulate <= accumulate_in;
      last       <= last_in;
      clear      <= clear_in;
    end
  end

  // Pair clocks
  // The sums run on accumulating steps and clears, and the shadow chain from its copy until
  // its last entry has moved on toward the head. The enables come from the local control
  // registers and the bank's drain count. The pipeline moves on most cycles of a step, so it
  // stays on the step clock.
  logic sum_clk;
  logic shadow_clk;
  logic copy;

  assign copy = step && accumulate && last;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (clear || (step && accumulate)),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (copy || shadow_shift),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  // Code and sample pipeline
  logic [15:0] code;
  logic [19:0] sample_near;
  logic [19:0] sample_far;

  always_ff @(posedge clk) begin
    if (step) begin
      code        <= code_in;
      sample_near <= sample_in;
      sample_far  <= sample_near;
    end
  end

  assign code_out   = code;
  assign sample_out = sample_far;

  // Correlators
  // Sample e carries A = I + Q in bits 10e+4:10e and B = Q - I in bits 10e+9:10e+5.
  // With the code chip (SI, SQ) the real term is A, -B, B or -A and the imaginary
  // term B, A, -A or -B, so each term is a choice of A or B and a sign.
  // The last chip of a period goes into the shadow chain straight from the adders and
  // leaves the sums at zero, so no control signal sits in front of the adders.
  logic [15:0] sum_i  [2][8];
  logic [15:0] sum_q  [2][8];
  logic [15:0] next_i [2][8];
  logic [15:0] next_q [2][8];

  for (genvar e = 0; e < 2; e++) begin : g_hypothesis
    logic [4:0] a_value;
    logic [4:0] b_value;

    assign a_value = sample_far[10 * e +: 5];
    assign b_value = sample_far[10 * e + 5 +: 5];

    for (genvar k = 0; k < 8; k++) begin : g_code
      logic        chip_i;
      logic        chip_q;
      logic        swap;
      logic [15:0] term_i;
      logic [15:0] term_q;

      assign chip_i = code[2 * k];
      assign chip_q = code[2 * k + 1];
      assign swap   = chip_i ^ chip_q;

      assign term_i = {{11{swap ? b_value[4] : a_value[4]}}, swap ? b_value : a_value} ^ {16{chip_q}};
      assign term_q = {{11{swap ? a_value[4] : b_value[4]}}, swap ? a_value : b_value} ^ {16{chip_i}};

      assign next_i[e][k] = sum_i[e][k] + term_i + 16'(chip_q);
      assign next_q[e][k] = sum_q[e][k] + term_q + 16'(chip_i);

      always_ff @(posedge sum_clk) begin
        if (clear || (step && accumulate && last)) begin
          sum_i[e][k] <= '0;
          sum_q[e][k] <= '0;
        end else if (step && accumulate) begin
          sum_i[e][k] <= next_i[e][k];
          sum_q[e][k] <= next_q[e][k];
        end
      end

`ifndef SYNTHESIS
      // Two operands of one sign that give a sum of the other sign have overflowed.
      sum_i_overflow : assert property (@(posedge clk) disable iff (reset)
        step && accumulate && sum_i[e][k][15] == term_i[15] |-> next_i[e][k][15] == term_i[15]);
      sum_q_overflow : assert property (@(posedge clk) disable iff (reset)
        step && accumulate && sum_q[e][k][15] == term_q[15] |-> next_q[e][k][15] == term_q[15]);
`endif
    end
  end

  // Shadow chain
  // Entry 4k + 2e holds the real sum of code k, hypothesis e, and entry 4k + 2e + 1 its imaginary sum.
  logic [15:0] shadow [32];

  for (genvar entry = 0; entry < 32; entry++) begin : g_shadow
    logic [15:0] copied;
    logic [15:0] shifted;

    assign copied = entry % 2 == 0 ? next_i[(entry / 2) % 2][entry / 4] : next_q[(entry / 2) % 2][entry / 4];

    if (entry == 31) begin : g_tail
      assign shifted = chain_in;
    end else begin : g_body
      assign shifted = shadow[entry + 1];
    end

    always_ff @(posedge shadow_clk) begin
      shadow[entry] <= copy ? copied : shifted;
    end
  end

  assign chain_out = shadow[0];

endmodule
