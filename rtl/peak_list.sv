// Eight best local maxima of the slot profile.
// The profile arrives one position per cycle as P(5119), P(0) to P(5119) and
// P(0) again, so every position is seen between its two circular neighbours.
// A position at least as large as both and at least the floor is a candidate.
// The floor is a register that only changes between jobs. The candidate is
// compared with all eight entries at once and inserted by a shift before the
// first entry that is strictly smaller, so equal energies keep scan order.

module peak_list (
  input  logic                clk,
  input  logic                reset,
  input  logic                clear,
  input  logic                value_valid,
  input  logic [15:0]         value,
  input  logic [15:0]         floor,
  output logic                done,
  output logic [7:0]          entry_valid,
  output logic [7:0][12:0]    entry_position,
  output logic [7:0][15:0]    entry_energy
);

  localparam int PROFILE_POSITIONS = 5120;

  // Input register
  logic        input_valid;
  logic [15:0] input_value;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= value_valid;
    end
    input_value <= value;
  end

  // Neighbourhood of three positions
  logic [1:0]  fill;
  logic [15:0] previous;
  logic [15:0] middle;
  logic        evaluate;

  assign evaluate = input_valid && fill == 2'd2;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      fill <= '0;
    end else if (input_valid && fill != 2'd2) begin
      fill <= fill + 2'd1;
    end
    if (input_valid) begin
      previous <= middle;
      middle <= input_value;
    end
  end

  // Candidate
  logic        candidate_valid;
  logic        candidate_peak;
  logic        candidate_last;
  logic [15:0] candidate_energy;
  logic [12:0] candidate_position;
  logic [12:0] position;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      position <= '0;
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= evaluate;
      if (evaluate) begin
        position <= position + 13'd1;
      end
    end
    candidate_peak <= middle >= previous && middle >= input_value && middle >= floor;
    candidate_last <= position == 13'(PROFILE_POSITIONS - 1);
    candidate_energy <= middle;
    candidate_position <= position;
  end

  // Insertion. The list is sorted, so below is set from the insertion point on.
  logic [7:0] below;
  logic       insert;

  assign insert = candidate_valid && candidate_peak;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      below[entry] = !entry_valid[entry] || entry_energy[entry] < candidate_energy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      entry_valid <= '0;
      entry_position <= '0;
      entry_energy <= '0;
    end else if (insert) begin
      if (below[0]) begin
        entry_valid[0] <= 1'b1;
        entry_position[0] <= candidate_position;
        entry_energy[0] <= candidate_energy;
      end
      for (int entry = 1; entry < 8; entry++) begin
        if (below[entry - 1]) begin
          entry_valid[entry] <= entry_valid[entry - 1];
          entry_position[entry] <= entry_position[entry - 1];
          entry_energy[entry] <= entry_energy[entry - 1];
        end else if (below[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_position[entry] <= candidate_position;
          entry_energy[entry] <= candidate_energy;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      done <= 1'b0;
    end else begin
      done <= candidate_valid && candidate_last;
    end
  end

endmodule
