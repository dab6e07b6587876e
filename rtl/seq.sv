// Job sequencer
//
// A job runs its requested steps in the order 1, 2, 3. For each step we open
// the step's clock gate, run one pass per antenna (step 3 positions its code
// generators before every pass), start the step's last stage, and have the
// result unit send the step's packet, which must be taken before the next step
// begins. An error aborts the step and any pass in flight and ends the job
// with an error packet. After a short pass or a step-3 window that fits
// nowhere, the passes that the job still expects are taken and dropped first,
// so that the next job starts on its own passes. A job whose own step 1 leaves
// the peak list empty ends the same way after its peaks packet when it still
// asks for step 2 or 3. A bad command gets an error packet and nothing else.

module seq (
  input  logic             clk,
  input  logic             reset,

  // commands
  input  logic             command_start,
  input  logic             command_bad,
  input  logic [31:0]      command_word,
  output logic             job_busy,
  output logic             table_window,

  // sample distribution
  input  logic             smem_in_reset,
  output logic             dist_pass_start,
  output logic             dist_pass_chip_rate,
  output logic             dist_pass_drop,
  output logic             dist_pass_abort,
  input  logic             dist_pass_done,
  input  logic             dist_pass_early,
  input  logic             dist_pass_dropped,

  // job fields for the step units
  output logic             pass_first,
  output logic [3:0]       job_slots,
  output logic             job_bank,
  output logic             job_long,
  output logic [3:0]       job_periods,
  output logic [12:0]      position,
  output logic [5:0]       setup_group,
  output logic [3:0]       setup_frame_slot,

  // clock gate enables
  output logic             gate_step1,
  output logic             gate_step2,
  output logic             gate_step3,

  // step 1
  output logic             step1_pass_start,
  output logic             step1_abort,
  output logic             step1_scan_start,
  input  logic             step1_pass_done,
  input  logic             step1_scan_done,
  input  logic [7:0]       peak_valid,
  input  logic [7:0][12:0] peak_position,

  // step 2
  output logic             step2_pass_start,
  output logic             step2_abort,
  output logic             step2_decode_start,
  input  logic             step2_pass_done,
  input  logic             step2_decode_done,
  input  logic [5:0]       group,
  input  logic [3:0]       frame_slot,

  // step 3
  output logic             step3_setup_start,
  output logic             step3_pass_start,
  output logic             step3_abort,
  output logic             step3_result_start,
  input  logic             step3_setup_done,
  input  logic             step3_setup_error,
  input  logic             step3_pass_done,
  input  logic             step3_result_done,

  // result packets
  output logic             packet_start,
  output logic [1:0]       packet_kind,
  output logic [3:0]       packet_tag,
  output logic [2:0]       error_code,
  output logic [1:0]       error_step,
  input  logic             packet_done
);

  localparam logic [1:0] KIND_PEAKS = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [2:0] ERROR_BAD_COMMAND = 3'd1;
  localparam logic [2:0] ERROR_PASS_EARLY  = 3'd2;
  localparam logic [2:0] ERROR_NO_WINDOW   = 3'd3;
  localparam logic [2:0] ERROR_SMEM_RESET  = 3'd4;
  localparam logic [2:0] ERROR_NO_PEAK     = 3'd5;

  // Cycles from a job's start before a sample memory reset counts against it (see
  // smem_reset_seen below): the five edges of the crossing's longest delay at
  // either grade, and one more
  localparam logic [2:0] ACCEPT_WAIT_CYCLES = 3'd6;

  typedef enum logic [3:0] {
    IDLE,
    GATE_OPEN,
    SETUP_WAIT,
    PASS_WAIT,
    FINISH_WAIT,
    PACKET_WAIT,
    ABORT,
    DROP,
    ERROR_WAIT
  } state_t;

  state_t     state;
  state_t     state_next;

  // Job and step state
  logic [2:0] steps_left;
  logic [2:0] step_select;
  logic [2:0] step_select_next;
  logic       dual;
  logic       antenna;
  logic [2:0] peak;
  logic       dist_open;
  logic       dist_finished;
  logic       unit_finished;
  logic       pass_expected;
  logic       smem_reset_seen;
  logic       smem_reset_rise;
  logic       smem_reset_at_abort;
  logic [2:0] accept_wait;
  logic       error_pending;
  logic [2:0] passes_due;

  logic       unit_pass_done;
  logic       finish_done;
  logic       pass_complete;
  logic       last_pass;
  logic       error_found;
  logic [2:0] error_cause;

  logic       issue_setup;
  logic       issue_pass;
  logic       issue_finish;
  logic       issue_result;
  logic       issue_abort;
  logic       issue_error;
  logic       issue_bad;
  logic       issue_drop;
  logic       issue_no_peak;
  logic       no_peak;
  logic       job_accept;
  logic [1:0] step_count;

  assign unit_pass_done = |(step_select & {step3_pass_done, step2_pass_done, step1_pass_done});
  assign finish_done = |(step_select & {step3_result_done, step2_decode_done, step1_scan_done});
  assign pass_complete = (dist_finished | dist_pass_done) & (unit_finished | unit_pass_done);
  assign last_pass = ((steps_left & ~step_select) == 3'd0) & (antenna == dual);
  assign step_count = 2'(command_word[0]) + 2'(command_word[1]) + 2'(command_word[2]);
  // The list is sorted, so it is empty when its first entry is not valid
  assign no_peak = step_select[0] & ~peak_valid[0];

  // Only a reset that begins during the job counts. The FIFO is emptied by it,
  // so a job that starts while the sample memory is still in reset gets a
  // fresh burst once it comes out. A rst_smem_n fall reaches smem_in_reset up to
  // one clk_smem cycle and three clk_srch edges later, so its rise is seen here up
  // to five edges after the job starts. The job therefore waits ACCEPT_WAIT_CYCLES
  // before its first pass, and a rise in that time empties the FIFO ahead of the
  // pass like a reset before the job, without error 4.
  always_ff @(posedge clk) begin
    if (reset) begin
      smem_reset_seen <= 1'b0;
    end else begin
      smem_reset_seen <= smem_in_reset;
    end
  end

  assign smem_reset_rise = smem_in_reset & ~smem_reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_wait <= 3'd0;
    end else if (job_accept) begin
      accept_wait <= ACCEPT_WAIT_CYCLES;
    end else if (accept_wait != 3'd0) begin
      accept_wait <= accept_wait - 3'd1;
    end
  end

  // A reset that begins in the cycle that aborts a job is kept for the ABORT
  // cycle after it. A sample memory that has been reset sends no more of the
  // job's passes, so ABORT then drops nothing and sends the error packet, which
  // keeps the first error's code and step.
  always_ff @(posedge clk) begin
    if (reset) begin
      smem_reset_at_abort <= 1'b0;
    end else begin
      smem_reset_at_abort <= smem_reset_rise & (state_next == ABORT);
    end
  end

  // Errors, in order of priority
  always_comb begin
    error_found = 1'b1;
    error_cause = ERROR_SMEM_RESET;
    if ((state == PASS_WAIT) && dist_pass_early) begin
      error_cause = ERROR_PASS_EARLY;
    end else if ((state == SETUP_WAIT) && step3_setup_error) begin
      error_cause = ERROR_NO_WINDOW;
    end else if (!(smem_reset_rise && pass_expected && (accept_wait == 3'd0))) begin
      error_found = 1'b0;
    end
  end

  // Next state
  always_comb begin
    state_next = state;
    step_select_next = step_select;
    issue_setup = 1'b0;
    issue_pass = 1'b0;
    issue_finish = 1'b0;
    issue_result = 1'b0;
    issue_abort = 1'b0;
    issue_error = 1'b0;
    issue_bad = 1'b0;
    issue_drop = 1'b0;
    issue_no_peak = 1'b0;
    job_accept = 1'b0;

    case (state)
      IDLE: begin
        if (command_start) begin
          if (command_bad) begin
            issue_bad = 1'b1;
            step_select_next = 3'd0;
            state_next = ERROR_WAIT;
          end else begin
            job_accept = 1'b1;
            step_select_next = command_word[2:0] & (~command_word[2:0] + 3'd1);
            state_next = GATE_OPEN;
          end
        end
      end

      GATE_OPEN: begin
        if (error_found) begin
          issue_abort = 1'b1;
          state_next = ABORT;
        end else if (accept_wait != 3'd0) begin
          state_next = GATE_OPEN;
        end else if (step_select[2]) begin
          issue_setup = 1'b1;
          state_next = SETUP_WAIT;
        end else begin
          issue_pass = 1'b1;
          state_next = PASS_WAIT;
        end
      end

      SETUP_WAIT: begin
        if (error_found) begin
          issue_abort = 1'b1;
          state_next = ABORT;
        end else if (step3_setup_done) begin
          issue_pass = 1'b1;
          state_next = PASS_WAIT;
        end
      end

      PASS_WAIT: begin
        if (error_found) begin
          issue_abort = 1'b1;
          state_next = ABORT;
        end else if (pass_complete) begin
          if (antenna != dual) begin
            if (step_select[2]) begin
              issue_setup = 1'b1;
              state_next = SETUP_WAIT;
            end else begin
              issue_pass = 1'b1;
            end
          end else begin
            issue_finish = 1'b1;
            state_next = FINISH_WAIT;
          end
        end
      end

      FINISH_WAIT: begin
        if (error_found) begin
          issue_abort = 1'b1;
          state_next = ABORT;
        end else if (finish_done) begin
          issue_result = 1'b1;
          state_next = PACKET_WAIT;
        end
      end

      PACKET_WAIT: begin
        if (packet_done) begin
          if (error_pending || error_found) begin
            issue_error = 1'b1;
            state_next = ERROR_WAIT;
          end else if ((steps_left != 3'd0) && no_peak) begin
            issue_no_peak = 1'b1;
            state_next = ABORT;
          end else if (steps_left != 3'd0) begin
            step_select_next = steps_left & (~steps_left + 3'd1);
            state_next = GATE_OPEN;
          end else begin
            state_next = IDLE;
          end
        end
      end

      // Error 4 drops nothing: the FIFO has been emptied and the sample memory starts afresh.
      // Nor does a job whose sample memory was reset in the cycle that aborted it or in
      // this one: the drop would wait for a pass that the reset sample memory never sends.
      ABORT: begin
        if ((error_code != ERROR_SMEM_RESET) && (passes_due != 3'd0)
            && !smem_reset_rise && !smem_reset_at_abort) begin
          issue_drop = 1'b1;
          state_next = DROP;
        end else begin
          issue_error = 1'b1;
          state_next = ERROR_WAIT;
        end
      end

      DROP: begin
        if (smem_reset_rise) begin
          issue_error = 1'b1;
          state_next = ERROR_WAIT;
        end else if (dist_pass_dropped) begin
          if (passes_due != 3'd0) begin
            issue_drop = 1'b1;
          end else begin
            issue_error = 1'b1;
            state_next = ERROR_WAIT;
          end
        end
      end

      ERROR_WAIT: begin
        if (packet_done) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // State and job registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      job_busy <= 1'b0;
      steps_left <= 3'd0;
      step_select <= 3'd0;
      dual <= 1'b0;
      antenna <= 1'b0;
      pass_first <= 1'b1;
      peak <= 3'd0;
      job_slots <= 4'd1;
      job_bank <= 1'b0;
      job_long <= 1'b0;
      job_periods <= 4'd1;
      packet_tag <= 4'd0;
      dist_open <= 1'b0;
      dist_finished <= 1'b0;
      unit_finished <= 1'b0;
      pass_expected <= 1'b0;
      error_pending <= 1'b0;
      passes_due <= 3'd0;
      error_code <= 3'd0;
      error_step <= 2'd0;
      packet_kind <= KIND_PEAKS;
    end else begin
      state <= state_next;
      step_select <= step_select_next;

      if (issue_bad) begin
        job_busy <= 1'b1;
        packet_tag <= command_word[27:24];
        packet_kind <= KIND_ERROR;
        error_code <= ERROR_BAD_COMMAND;
        error_step <= 2'd0;
      end

      if (job_accept) begin
        job_busy <= 1'b1;
        packet_tag <= command_word[27:24];
        job_periods <= command_word[23:20];
        job_long <= command_word[19];
        job_bank <= command_word[18];
        peak <= command_word[17:15];
        job_slots <= command_word[14:11];
        dual <= command_word[10];
        steps_left <= command_word[2:0];
        passes_due <= command_word[10] ? {step_count, 1'b0} : {1'b0, step_count};
        pass_expected <= 1'b1;
        error_pending <= 1'b0;
      end

      if (state_next == GATE_OPEN) begin
        antenna <= 1'b0;
        pass_first <= 1'b1;
      end else if ((state == PASS_WAIT) && (issue_pass || issue_setup)) begin
        antenna <= 1'b1;
        pass_first <= 1'b0;
      end

      // Pass bookkeeping
      if (issue_pass || issue_drop) begin
        passes_due <= passes_due - 3'd1;
      end

      if (issue_pass || issue_drop) begin
        dist_open <= 1'b1;
        dist_finished <= 1'b0;
        unit_finished <= 1'b0;
      end else begin
        if (dist_pass_done || dist_pass_early || dist_pass_dropped || issue_abort || issue_error) begin
          dist_open <= 1'b0;
        end
        if (dist_pass_done) begin
          dist_finished <= 1'b1;
        end
        if (unit_pass_done) begin
          unit_finished <= 1'b1;
        end
      end

      if ((state == PASS_WAIT) && dist_pass_done && last_pass) begin
        pass_expected <= 1'b0;
      end else if (state_next == IDLE) begin
        pass_expected <= 1'b0;
      end

      if (issue_finish) begin
        steps_left <= steps_left & ~step_select;
      end

      // A sample memory reset while a packet goes out waits for the packet
      if ((state == PACKET_WAIT) && error_found) begin
        error_pending <= 1'b1;
      end

      // Kind 0, 1 and 2 for steps 1, 2 and 3
      if (issue_result) begin
        packet_kind <= {step_select[2], step_select[1]};
      end else if (issue_error) begin
        packet_kind <= KIND_ERROR;
      end

      if (issue_abort || ((state == PACKET_WAIT) && error_found && !error_pending)) begin
        error_code <= error_cause;
        error_step <= {step_select[2] | step_select[1], step_select[2] | step_select[0]};
      end else if (issue_no_peak) begin
        // The step that would have run next: 2 when the job asks for it, else 3
        error_code <= ERROR_NO_PEAK;
        error_step <= {1'b1, ~steps_left[1]};
      end

      if (state_next == IDLE) begin
        job_busy <= 1'b0;
      end
    end
  end

  // Group table window (release 2.2): from the job packet of a job that runs step 2 until that
  // step can no longer read the table. Before step 2 starts it is open while the job still
  // expects passes and asks for step 2; once step 2 is selected, until the job moves on from it,
  // which is when its result packet or the job's error packet has been taken. A bad command
  // selects no step and expects no pass, so it opens no window, whatever steps_left and
  // job_bank an earlier job left behind.
  assign table_window = (job_busy & step_select[1]) | (pass_expected & steps_left[1]);

  // Pulses to the units
  always_ff @(posedge clk) begin
    if (reset) begin
      dist_pass_start <= 1'b0;
      dist_pass_chip_rate <= 1'b0;
      dist_pass_drop <= 1'b0;
      dist_pass_abort <= 1'b0;
      step1_pass_start <= 1'b0;
      step1_abort <= 1'b0;
      step1_scan_start <= 1'b0;
      step2_pass_start <= 1'b0;
      step2_abort <= 1'b0;
      step2_decode_start <= 1'b0;
      step3_setup_start <= 1'b0;
      step3_pass_start <= 1'b0;
      step3_abort <= 1'b0;
      step3_result_start <= 1'b0;
      packet_start <= 1'b0;
    end else begin
      dist_pass_start <= issue_pass | issue_drop;
      if (issue_pass || issue_drop) begin
        dist_pass_chip_rate <= step_select[2];
        dist_pass_drop <= issue_drop;
      end
      // A sample-side reset also ends any tail drop left from an over-long pass, so
      // the next pass is not eaten up to its tlast, and ends a pass being dropped
      dist_pass_abort <= (issue_abort & dist_open & ~dist_pass_done & ~dist_pass_early)
                         | (smem_reset_rise & ~dist_open & ~issue_pass)
                         | (smem_reset_rise & (state == DROP));

      step1_pass_start <= issue_pass & step_select[0];
      step2_pass_start <= issue_pass & step_select[1];
      step3_pass_start <= issue_pass & step_select[2];
      step3_setup_start <= issue_setup;

      step1_scan_start <= issue_finish & step_select[0];
      step2_decode_start <= issue_finish & step_select[1];
      step3_result_start <= issue_finish & step_select[2];

      step1_abort <= issue_abort & step_select[0];
      step2_abort <= issue_abort & step_select[1];
      step3_abort <= issue_abort & step_select[2];

      packet_start <= issue_result | issue_error | issue_bad;
    end
  end

  // Clock gate enables. Every gate is held open during reset so that the
  // synchronous resets behind it see clock edges. A gate opens one cycle ahead
  // of the step's first pulse and closes one cycle after its last.
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_step1 <= 1'b1;
      gate_step2 <= 1'b1;
      gate_step3 <= 1'b1;
    end else if (job_accept || ((state == PACKET_WAIT) && (state_next == GATE_OPEN))) begin
      gate_step1 <= step_select_next[0];
      gate_step2 <= step_select_next[1];
      gate_step3 <= step_select_next[2];
    end else if ((state == IDLE) || (state == PACKET_WAIT) || (state == ABORT) || (state == DROP)
                 || (state == ERROR_WAIT)) begin
      gate_step1 <= 1'b0;
      gate_step2 <= 1'b0;
      gate_step3 <= 1'b0;
    end
  end

  // Job fields read at step starts
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 13'd0;
      setup_group <= 6'd0;
      setup_frame_slot <= 4'd0;
    end else begin
      position <= peak_valid[peak] ? peak_position[peak] : 13'd0;
      setup_group <= group;
      setup_frame_slot <= frame_slot;
    end
  end

  // Checks
  step1_pulse_gated: assert property (@(posedge clk) disable iff (reset)
    (step1_pass_start | step1_abort | step1_scan_start) |-> gate_step1 && $past(gate_step1));

  step2_pulse_gated: assert property (@(posedge clk) disable iff (reset)
    (step2_pass_start | step2_abort | step2_decode_start) |-> gate_step2 && $past(gate_step2));

  step3_pulse_gated: assert property (@(posedge clk) disable iff (reset)
    (step3_setup_start | step3_pass_start | step3_abort | step3_result_start) |-> gate_step3 && $past(gate_step3));

  one_gate_open: assert property (@(posedge clk) disable iff (reset)
    !$past(reset) |-> $onehot0({gate_step1, gate_step2, gate_step3}));

endmodule
