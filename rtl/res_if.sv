// Result packet sender
//
// The sequencer asks for one packet at a time. We latch its kind and header
// fields, then load one word a cycle into the output register whenever it is
// empty or its word is being taken. The step results are held in registers
// while the packet goes out, so the words are read from them directly.

module res_if (
  input  logic             clk,
  input  logic             reset,

  input  logic             packet_start,
  input  logic [1:0]       packet_kind,
  input  logic [3:0]       packet_tag,
  input  logic [2:0]       error_code,
  input  logic [1:0]       error_step,
  output logic             packet_done,

  input  logic [15:0]      update_cycles,
  input  logic [7:0]       peak_valid,
  input  logic [7:0][12:0] peak_position,
  input  logic [7:0][15:0] peak_energy,

  input  logic [5:0]       group,
  input  logic [3:0]       frame_slot,
  input  logic [31:0]      metric_best,
  input  logic [31:0]      metric_second,

  input  logic [2:0]       code_index,
  input  logic [4:0]       hypothesis,
  input  logic [31:0]      energy_best,
  input  logic [31:0]      energy_second,

  output logic [31:0]      res_data,
  output logic             res_valid,
  output logic             res_last,
  input  logic             res_ready
);

  localparam logic [1:0] KIND_PEAKS = 2'd0;
  localparam logic [1:0] KIND_GROUP = 2'd1;
  localparam logic [1:0] KIND_CODE  = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  logic        sending;
  logic [3:0]  word_index;
  logic [3:0]  last_index;
  logic [1:0]  kind;
  logic [3:0]  tag;
  logic [2:0]  code;
  logic [1:0]  step;

  logic        valid_register;
  logic        advance;
  logic [31:0] word;
  logic [3:0]  peak_count;
  logic [2:0]  entry;

  // Reset gating, as for cmd_ready
  assign res_valid = valid_register & ~reset;
  assign advance = ~valid_register | res_ready;

  always_comb begin
    case (kind)
      KIND_PEAKS: last_index = 4'd9;
      KIND_ERROR: last_index = 4'd0;
      default:    last_index = 4'd3;
    endcase
  end

  always_comb begin
    peak_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      peak_count = peak_count + {3'd0, peak_valid[i]};
    end
  end

  // Word selection
  assign entry = word_index[2:0] - 3'd2;

  always_comb begin
    word = 32'd0;
    if (word_index == 4'd0) begin
      word[27:24] = tag;
      case (kind)
        KIND_PEAKS: begin
          word[31:28] = 4'd1;
          word[3:0] = peak_count;
        end
        KIND_GROUP: begin
          word[31:28] = 4'd2;
        end
        KIND_CODE: begin
          word[31:28] = 4'd3;
        end
        default: begin
          word[31:28] = 4'd15;
          word[5:4] = step;
          word[2:0] = code;
        end
      endcase
    end else begin
      case (kind)
        KIND_PEAKS: begin
          if (word_index == 4'd1) begin
            word[15:0] = update_cycles;
          end else if (peak_valid[entry]) begin
            word[31] = 1'b1;
            word[28:16] = peak_position[entry];
            word[15:0] = peak_energy[entry];
          end
        end
        KIND_GROUP: begin
          case (word_index[1:0])
            2'd1: begin
              word[11:8] = frame_slot;
              word[5:0] = group;
            end
            2'd2: word = metric_best;
            default: word = metric_second;
          endcase
        end
        default: begin
          case (word_index[1:0])
            2'd1: begin
              word[24:16] = {group, code_index};
              word[12:8] = hypothesis;
              word[2:0] = code_index;
            end
            2'd2: word = energy_best;
            default: word = energy_second;
          endcase
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      word_index <= 4'd0;
      kind <= KIND_ERROR;
      tag <= 4'd0;
      code <= 3'd0;
      step <= 2'd0;
      valid_register <= 1'b0;
      res_data <= 32'd0;
      res_last <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      packet_done <= valid_register & res_ready & res_last;

      if (packet_start) begin
        sending <= 1'b1;
        word_index <= 4'd0;
        kind <= packet_kind;
        tag <= packet_tag;
        code <= error_code;
        step <= error_step;
      end

      // The output word loads on every free cycle, also between packets, so
      // that res_ready meets only the enable on its way in.
      if (advance) begin
        valid_register <= sending;
        res_data <= word;
        res_last <= sending && (word_index == last_index);
        if (sending) begin
          word_index <= word_index + 4'd1;
          if (word_index == last_index) begin
            sending <= 1'b0;
          end
        end
      end
    end
  end

  // Checks
  word_held: assert property (@(posedge clk) disable iff (reset)
    res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_last));

  one_packet_at_a_time: assert property (@(posedge clk) disable iff (reset)
    packet_start |-> !sending && !valid_register);

endmodule
