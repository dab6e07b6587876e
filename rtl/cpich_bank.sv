// Systolic pilot correlator bank, HYPOTHESES columns in pairs.
// Code chips and samples enter at the head pair (the highest hypotheses) and travel
// east one pair per chip step, the samples with one extra chip of delay per pair.
// Control is broadcast through two register levels, so every column starts, copies and
// clears on the same cycle. The head data take the same two levels to stay in step.

module cpich_bank #(
  parameter int HYPOTHESES = 16
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,

  input  logic        step,
  input  logic        accumulate,
  input  logic        last,
  input  logic        clear,
  input  logic [15:0] code,
  input  logic [19:0] sample,

  output logic        copy,
  output logic [15:0] chain_out
);

  localparam int PAIRS = HYPOTHESES / 2;
  localparam int PAIRS_PER_GROUP = 4;
  localparam int GROUPS = (PAIRS + PAIRS_PER_GROUP - 1) / PAIRS_PER_GROUP;

  // Control fan-out, first level
  logic [GROUPS-1:0] group_step;
  logic [GROUPS-1:0] group_accumulate;
  logic [GROUPS-1:0] group_last;
  logic [GROUPS-1:0] group_clear;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (reset) begin
        group_step[group]       <= 1'b0;
        group_accumulate[group] <= 1'b0;
        group_last[group]       <= 1'b0;
        group_clear[group]      <= 1'b0;
      end else begin
        group_step[group]       <= step;
        group_accumulate[group] <= accumulate;
        group_last[group]       <= last;
        group_clear[group]      <= clear;
      end
    end
  end

  // Copy marker for the energy unit, high in the cycle that the pairs load their shadow chains
  logic last_delayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_delayed <= 1'b0;
      copy         <= 1'b0;
    end else begin
      last_delayed <= step && accumulate && last;
      copy         <= last_delayed;
    end
  end

  // Shadow chain activity
  // After a copy, pair p holds entries of its own or of the pairs behind it for 32 (p + 1)
  // more shifts, and only zeros after that, so its chain clock stops there. A reset counts as
  // a copy, so the chains are flushed to zeros after it as they were with a free clock.
  localparam int DRAIN_CYCLES = 32 * PAIRS;

  logic [$clog2(DRAIN_CYCLES + 1)-1:0] drain_elapsed;

  always_ff @(posedge clk) begin
    if (reset || copy) begin
      drain_elapsed <= 1'b1;
    end else if (drain_elapsed == DRAIN_CYCLES) begin
      drain_elapsed <= '0;
    end else if (drain_elapsed != 0) begin
      drain_elapsed <= drain_elapsed + 1'b1;
    end
  end

  // Head data, delayed as the control
  logic [15:0] code_delayed [2];
  logic [19:0] sample_delayed [2];

  always_ff @(posedge clk) begin
    code_delayed[0]   <= code;
    code_delayed[1]   <= code_delayed[0];
    sample_delayed[0] <= sample;
    sample_delayed[1] <= sample_delayed[0];
  end

  // Column pairs, pair PAIRS - 1 at the head
  logic [15:0] pair_code   [PAIRS + 1];
  logic [19:0] pair_sample [PAIRS + 1];
  logic [15:0] pair_chain  [PAIRS + 1];

  assign pair_code[PAIRS]   = code_delayed[1];
  assign pair_sample[PAIRS] = sample_delayed[1];
  assign pair_chain[0]      = 16'd0;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int GROUP = (PAIRS - 1 - pair) / PAIRS_PER_GROUP;

    cpich_column_pair u_pair (
      .clk          (clk),
      .test_enable  (test_enable),
      .reset        (reset),
      .step_in      (group_step[GROUP]),
      .accumulate_in(group_accumulate[GROUP]),
      .last_in      (group_last[GROUP]),
      .clear_in     (group_clear[GROUP]),
      .code_in      (pair_code[pair + 1]),
      .sample_in    (pair_sample[pair + 1]),
      .code_out     (pair_code[pair]),
      .sample_out   (pair_sample[pair]),
      .shadow_shift (reset || (drain_elapsed != 0 && drain_elapsed <= 32 * (pair + 1))),
      .chain_in     (pair_chain[pair]),
      .chain_out    (pair_chain[pair + 1])
    );
  end

  assign chain_out = pair_chain[PAIRS];

endmodule
