// Systolic pilot correlator bank, HYPOTHESES columns in pairs.
// Code chips and samples enter at the head pair (the highest hypotheses) and travel
// east one pair per chip step, the samples with one extra chip of delay per pair.
// Control is broadcast through two register levels, so every column starts, copies and
// clears on the same cycle. The head data take the same two levels to stay in step.

module cpich_bank #(
  parameter int HYPOTHESES = 16
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        step,
  input  logic        load,
  input  logic        add,
  input  logic        last,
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
  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_add;
  logic [GROUPS-1:0] group_last;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (reset) begin
        group_step[group] <= 1'b0;
        group_load[group] <= 1'b0;
        group_add[group]  <= 1'b0;
        group_last[group] <= 1'b0;
      end else begin
        group_step[group] <= step;
        group_load[group] <= load;
        group_add[group]  <= add;
        group_last[group] <= last;
      end
    end
  end

  // Copy marker for the energy unit, in step with the pairs
  logic head_step;
  logic head_last;
  logic head_step_late;
  logic head_last_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_step      <= 1'b0;
      head_last      <= 1'b0;
      head_step_late <= 1'b0;
      head_last_late <= 1'b0;
      copy           <= 1'b0;
    end else begin
      head_step      <= step;
      head_last      <= last;
      head_step_late <= head_step;
      head_last_late <= head_last;
      copy           <= head_step_late & head_last_late;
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
      .clk       (clk),
      .reset     (reset),
      .step_in   (group_step[GROUP]),
      .load_in   (group_load[GROUP]),
      .add_in    (group_add[GROUP]),
      .last_in   (group_last[GROUP]),
      .code_in   (pair_code[pair + 1]),
      .sample_in (pair_sample[pair + 1]),
      .code_out  (pair_code[pair]),
      .sample_out(pair_sample[pair]),
      .chain_in  (pair_chain[pair]),
      .chain_out (pair_chain[pair + 1])
    );
  end

  assign chain_out = pair_chain[PAIRS];

endmodule
