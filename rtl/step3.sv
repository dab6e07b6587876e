// Step 3: scrambling code and path timing.
// Setup finds the first slot boundary b after which the window fits, then jumps the
// eight code generators to the group's codes and the code phase at b, 16 chips a cycle.
// During the pass the chip stream runs through a half-chip alignment stage into the
// correlator bank, the generators advance with it, and every coherent period ends in a
// copy that cpich_energy drains into the energy memory.

module step3 #(
  parameter int HYPOTHESES = 16
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,
  input  logic [4:0]  cfg_shift,

  input  logic        setup_start,
  input  logic [5:0]  group,
  input  logic [3:0]  frame_slot,
  input  logic [12:0] position,
  input  logic [3:0]  slots,
  input  logic        long,
  input  logic [3:0]  periods,
  output logic        setup_done,
  output logic        setup_error,

  input  logic        pass_start,
  input  logic        first_pass,
  input  logic        abort,

  input  logic        chip_valid,
  input  logic [15:0] chip_data,
  input  logic        chip_first,
  input  logic        chip_last,
  output logic        pass_done,

  input  logic        result_start,
  output logic        result_done,
  output logic [2:0]  code_index,
  output logic [4:0]  hypothesis,
  output logic [31:0] energy_best,
  output logic [31:0] energy_second
);

  localparam int HALF = HYPOTHESES / 2;
  localparam logic [15:0] LAST_CODE_CHIP = 16'd38399;

  // Job fields, held from setup_start
  logic [5:0]  job_group;
  logic [3:0]  job_slots;
  logic        job_long;
  logic [3:0]  job_periods;

  always_ff @(posedge clk) begin
    if (setup_start) begin
      job_group   <= group;
      job_slots   <= slots;
      job_long    <= long;
      job_periods <= periods;
    end
  end

  // Setup sequence
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_PREPARE,
    SETUP_SEARCH,
    SETUP_JUMP_GROUP,
    SETUP_JUMP_CODE,
    SETUP_SAVE,
    SETUP_JUMP_PHASE
  } setup_state_t;

  setup_state_t setup_state;
  logic [16:0]  window_base;
  logic [3:0]   slot_boundary;
  logic [3:0]   slot_offset;
  logic [16:0]  window_span;
  logic [16:0]  window_limit;
  logic [11:0]  jump_count;
  logic         window_fits;

  // The window fits at base p + 5,120 b when p + 5,120 b >= H/2 and
  // p + 5,120 b + 2L <= 5,120 S + 516 - 3H/2.
  assign window_fits = window_base >= 17'(HALF)
                    && window_base + window_span <= window_limit;

  // The window's first code chip meets the head of the bank on chip code_ready + 1,
  // and the columns start integrating on chip window_ready + 1.
  logic [15:0] code_ready;
  logic [15:0] window_ready;
  logic        sample_parity;
  logic [15:0] phase_chip;
  logic [16:0] window_anchor;

  assign window_anchor = window_base + 17'(HALF + 2);

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      setup_state <= SETUP_IDLE;
      setup_done  <= 1'b0;
      setup_error <= 1'b0;
    end else begin
      setup_done  <= 1'b0;
      setup_error <= 1'b0;
      case (setup_state)
        SETUP_IDLE: begin
          if (setup_start) begin
            setup_state <= SETUP_PREPARE;
          end
        end
        SETUP_PREPARE: begin
          setup_state <= SETUP_SEARCH;
        end
        SETUP_SEARCH: begin
          if (window_fits) begin
            setup_state <= SETUP_JUMP_GROUP;
          end else if (slot_boundary == job_slots - 4'd1) begin
            setup_state <= SETUP_IDLE;
            setup_error <= 1'b1;
          end
        end
        SETUP_JUMP_GROUP: begin
          if (jump_count == 12'd0) begin
            setup_state <= SETUP_JUMP_CODE;
          end
        end
        SETUP_JUMP_CODE: begin
          if (jump_count == 12'd6) begin
            setup_state <= SETUP_SAVE;
          end
        end
        SETUP_SAVE: begin
          setup_state <= SETUP_JUMP_PHASE;
        end
        SETUP_JUMP_PHASE: begin
          if (jump_count == 12'd0) begin
            setup_state <= SETUP_IDLE;
            setup_done  <= 1'b1;
          end
        end
        default: begin
          setup_state <= SETUP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (setup_state)
      SETUP_IDLE: begin
        window_base   <= 17'(position);
        slot_boundary <= '0;
        slot_offset   <= frame_slot == 4'd0 ? 4'd0 : 4'd15 - frame_slot;
      end
      SETUP_PREPARE: begin
        window_span  <= 17'(job_periods) << (job_long ? 11 : 10);
        window_limit <= 17'(job_slots) * 17'd5120 + 17'(516 - 3 * HALF);
      end
      SETUP_SEARCH: begin
        if (!window_fits) begin
          window_base   <= window_base + 17'd5120;
          slot_boundary <= slot_boundary + 4'd1;
          slot_offset   <= slot_offset == 4'd14 ? 4'd0 : slot_offset + 4'd1;
        end
        jump_count <= {3'd0, job_group, 3'd0};
      end
      SETUP_JUMP_GROUP: begin
        if (jump_count != 12'd0) begin
          jump_count <= jump_count - 12'd1;
        end
        sample_parity <= window_anchor[0];
        code_ready    <= window_anchor[16:1] - 16'd1;
        phase_chip    <= 16'(slot_offset) * 16'd2560;
      end
      SETUP_JUMP_CODE: begin
        jump_count   <= jump_count + 12'd1;
        window_ready <= code_ready + 16'(HALF);
      end
      SETUP_SAVE: begin
        jump_count <= 12'(slot_offset) * 12'd160;
      end
      SETUP_JUMP_PHASE: begin
        if (jump_count != 12'd0) begin
          jump_count <= jump_count - 12'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Chip input
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_first;
  logic        in_last;
  logic        pass_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chip_valid && pass_active;
    end
    in_data  <= chip_data;
    in_first <= chip_first;
    in_last  <= chip_last;
  end

  // Pass control
  // After the last chip the bank takes up to three more steps to finish the window,
  // because the head pair's last samples need two steps to reach its correlators.
  logic        chips_ended;
  logic        window_done;
  logic        code_live;
  logic        integrating;
  logic [15:0] chip_index;
  logic [9:0]  phase;
  logic [3:0]  period;
  logic [3:0]  drains;
  logic        step;
  logic        period_end;
  logic        drain_busy;
  logic        drain_done;

  assign step       = pass_active && (chips_ended ? !window_done : in_valid);
  assign period_end = phase == (job_long ? 10'd1023 : 10'd511);

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      pass_active <= 1'b0;
      pass_done   <= 1'b0;
      chips_ended <= 1'b0;
      window_done <= 1'b0;
      code_live   <= 1'b0;
      integrating <= 1'b0;
    end else begin
      pass_done <= 1'b0;

      if (pass_start) begin
        pass_active <= 1'b1;
        chips_ended <= 1'b0;
        window_done <= 1'b0;
        code_live   <= 1'b0;
        integrating <= 1'b0;
      end else if (pass_active && chips_ended && window_done && drains == job_periods && !drain_busy) begin
        pass_active <= 1'b0;
        pass_done   <= 1'b1;
      end

      if (step) begin
        if (in_valid && in_last) begin
          chips_ended <= 1'b1;
        end
        if (chip_index == code_ready) begin
          code_live <= 1'b1;
        end
        if (chip_index == window_ready) begin
          integrating <= 1'b1;
        end
        if (integrating && period_end && period == job_periods - 4'd1) begin
          integrating <= 1'b0;
          window_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      chip_index <= '0;
      phase      <= '0;
      period     <= '0;
      drains     <= '0;
    end else begin
      if (step) begin
        chip_index <= chip_index + 16'd1;
        if (integrating) begin
          phase <= period_end ? 10'd0 : phase + 10'd1;
          if (period_end) begin
            period <= period + 4'd1;
          end
        end
      end
      if (drain_done) begin
        drains <= drains + 4'd1;
      end
    end
  end

  // Code generators
  logic [15:0] code_chip;
  logic        code_wrap;
  logic        code_step;
  logic [7:0]  chip_real;
  logic [7:0]  chip_imaginary;

  assign code_step = step && code_live;

  always_ff @(posedge clk) begin
    if (setup_done) begin
      code_chip <= phase_chip;
      code_wrap <= phase_chip == LAST_CODE_CHIP;
    end else if (code_step) begin
      code_chip <= code_wrap ? 16'd0 : code_chip + 16'd1;
      code_wrap <= !code_wrap && code_chip == LAST_CODE_CHIP - 16'd1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_generator
    logic jump_x;
    logic jump_code;

    // Generator k jumps k more times than generator 0 while the count runs 0 to 6.
    if (k == 0) begin : g_first
      assign jump_code = 1'b0;
    end else begin : g_other
      assign jump_code = setup_state == SETUP_JUMP_CODE && jump_count < 12'(k);
    end

    assign jump_x = (setup_state == SETUP_JUMP_GROUP && jump_count != 12'd0)
                 || jump_code
                 || (setup_state == SETUP_JUMP_PHASE && jump_count != 12'd0);

    gold_gen u_gold_gen (
      .clk    (clk),
      .test_enable (test_enable),
      .load   (setup_state == SETUP_PREPARE),
      .jump_x (jump_x),
      .jump_y (setup_state == SETUP_JUMP_PHASE && jump_count != 12'd0),
      .save   (setup_state == SETUP_SAVE),
      .restart(code_step && code_wrap),
      .advance(code_step && !code_wrap),
      .chip_i (chip_real[k]),
      .chip_q (chip_imaginary[k])
    );
  end

  // Half-chip alignment
  // Hypothesis pairs need samples (2j + parity, 2j + parity + 1), so an odd window
  // start takes the later sample of the previous chip and the earlier one of this chip.
  logic [15:0] previous_data;
  logic [7:0]  early_sample;
  logic [7:0]  late_sample;

  always_ff @(posedge clk) begin
    if (step) begin
      previous_data <= in_data;
    end
  end

  assign early_sample = sample_parity ? previous_data[15:8] : previous_data[7:0];
  assign late_sample  = sample_parity ? in_data[7:0] : previous_data[15:8];

  function automatic logic [9:0] sample_terms(input logic [7:0] sample);
    logic [4:0] in_phase;
    logic [4:0] quadrature;
    in_phase   = {sample[3], sample[3:0]};
    quadrature = {sample[7], sample[7:4]};
    return {quadrature - in_phase, quadrature + in_phase};
  endfunction

  // Bank input
  logic        bank_step;
  logic        bank_accumulate;
  logic        bank_last;
  logic        bank_clear;
  logic [15:0] bank_code;
  logic [19:0] bank_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_step       <= 1'b0;
      bank_accumulate <= 1'b0;
      bank_last       <= 1'b0;
      bank_clear      <= 1'b0;
    end else begin
      bank_step       <= step;
      bank_accumulate <= integrating;
      bank_last       <= integrating && period_end;
      bank_clear      <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_code[2 * k]     <= chip_real[k];
      bank_code[2 * k + 1] <= chip_imaginary[k];
    end
    bank_sample <= {sample_terms(late_sample), sample_terms(early_sample)};
  end

  logic        copy;
  logic [15:0] chain_data;

  cpich_bank #(
    .HYPOTHESES(HYPOTHESES)
  ) u_bank (
    .clk      (clk),
    .test_enable (test_enable),
    .reset    (reset),
    .step      (bank_step),
    .accumulate(bank_accumulate),
    .last      (bank_last),
    .clear     (bank_clear),
    .code      (bank_code),
    .sample    (bank_sample),
    .copy      (copy),
    .chain_out (chain_data)
  );

  cpich_energy #(
    .HYPOTHESES(HYPOTHESES)
  ) u_energy (
    .clk          (clk),
    .test_enable  (test_enable),
    .reset        (reset),
    .abort        (abort),
    .cfg_shift    (cfg_shift),
    .long_period  (job_long),
    .arm          (pass_start),
    .first_pass   (first_pass),
    .copy         (copy),
    .chain_data   (chain_data),
    .drain_busy   (drain_busy),
    .drain_done   (drain_done),
    .result_start (result_start),
    .result_done  (result_done),
    .code_index   (code_index),
    .hypothesis   (hypothesis),
    .energy_best  (energy_best),
    .energy_second(energy_second)
  );

`ifndef SYNTHESIS
  first_chip_at_zero : assert property (@(posedge clk) disable iff (reset) in_valid && pass_active && in_first |-> chip_index == 16'd0);
`endif

endmodule
