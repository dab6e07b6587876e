// Command stream parser and configuration registers
//
// Words go from the pins straight into a two-entry buffer, so cmd_ready is a
// register output, and the parser takes one word a cycle from its head. Job,
// register and unknown packets are held at their first word until the
// sequencer is idle, while group table writes are taken during a job. A bad
// packet is drained to its last word and then handed to the sequencer as a
// command with the bad flag set, which waits for idle like any other.

module cmd_if (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,

  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  input  logic        cmd_last,
  output logic        cmd_ready,

  input  logic        job_busy,
  output logic        command_start,
  output logic        command_bad,
  output logic [31:0] command_word,

  output logic [3:0]  step1_shift,
  output logic [4:0]  step3_shift,
  output logic [15:0] step1_floor,

  output logic        table_write,
  output logic [6:0]  table_address,
  output logic [63:0] table_data,
  input  logic        table_ready
);

  localparam logic [3:0] TYPE_JOB      = 4'd1;
  localparam logic [3:0] TYPE_REGISTER = 4'd2;
  localparam logic [3:0] TYPE_TABLE    = 4'd3;

  localparam logic [7:0] ADDRESS_STEP1_SHIFT = 8'h00;
  localparam logic [7:0] ADDRESS_STEP3_SHIFT = 8'h01;
  localparam logic [7:0] ADDRESS_STEP1_FLOOR = 8'h02;

  typedef enum logic [2:0] {
    HEADER,
    REGISTER_VALUE,
    TABLE_FIRST,
    TABLE_SECOND,
    DRAIN,
    REPORT
  } state_t;

  state_t state;

  // Input buffer: a head register that the parser reads, and a skid register
  // that takes the word which arrives in the cycle after the head fills
  logic [31:0] head_data;
  logic        head_last;
  logic        head_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        ready_register;
  logic        accept;
  logic        take;
  logic        head_load;
  logic [3:0]  head_type;

  // The synchronized reset is asserted asynchronously, so gating with it drops
  // cmd_ready as soon as rst_srch_n falls, before the first clock edge.
  assign cmd_ready = ready_register & ~reset;
  assign accept = cmd_valid & cmd_ready;
  assign head_load = ~head_valid | take;

  // Data registers load whenever their slot is free, valid or not, so that
  // cmd_valid drives only the three valid and ready flags.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : cmd_data;
      head_last <= skid_valid ? skid_last : cmd_last;
    end
    if (!skid_valid) begin
      skid_data <= cmd_data;
      skid_last <= cmd_last;
    end
  end

  assign skid_valid_next = skid_valid ? ~take : (accept & head_valid & ~take);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready_register <= ~skid_valid_next;
    end
  end

  assign head_type = head_data[31:28];

  // Parser
  logic       idle;
  logic       job_invalid;
  logic [7:0] address;
  logic [31:0] table_low;

  assign idle = ~job_busy & ~command_start;

  assign job_invalid = (head_data[2:0] == 3'd0)
                     | (head_data[14:11] == 4'd0)
                     | (head_data[2] & (head_data[23:20] == 4'd0));

  always_comb begin
    take = 1'b0;
    case (state)
      HEADER: begin
        if (head_valid) begin
          take = (head_type == TYPE_TABLE) | idle;
        end
      end
      REGISTER_VALUE, TABLE_FIRST, DRAIN: begin
        take = head_valid;
      end
      TABLE_SECOND: begin
        take = head_valid & (~table_write | table_ready);
      end
      default: begin
        take = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HEADER;
      command_start <= 1'b0;
      command_bad <= 1'b0;
      command_word <= 32'd0;
      step1_shift <= 4'd4;
      step3_shift <= 5'd0;
      step1_floor <= 16'd0;
      table_write <= 1'b0;
    end else begin
      command_start <= 1'b0;
      if (table_write && table_ready) begin
        table_write <= 1'b0;
      end

      case (state)
        HEADER: begin
          if (take) begin
            command_word <= 32'd0;
            command_bad <= 1'b1;
            address <= head_data[7:0];
            case (head_type)
              TYPE_JOB: begin
                command_word <= head_data;
                if (head_last) begin
                  command_start <= 1'b1;
                  command_bad <= job_invalid;
                end else begin
                  state <= DRAIN;
                end
              end
              TYPE_REGISTER: begin
                state <= head_last ? REPORT : REGISTER_VALUE;
              end
              TYPE_TABLE: begin
                state <= head_last ? REPORT : TABLE_FIRST;
              end
              default: begin
                state <= head_last ? REPORT : DRAIN;
              end
            endcase
          end
        end

        REGISTER_VALUE: begin
          if (take) begin
            if (!head_last) begin
              state <= DRAIN;
            end else if (address == ADDRESS_STEP1_SHIFT) begin
              step1_shift <= head_data[3:0];
              state <= HEADER;
            end else if (address == ADDRESS_STEP3_SHIFT) begin
              step3_shift <= head_data[4:0];
              state <= HEADER;
            end else if (address == ADDRESS_STEP1_FLOOR) begin
              step1_floor <= head_data[15:0];
              state <= HEADER;
            end else begin
              state <= REPORT;
            end
          end
        end

        TABLE_FIRST: begin
          if (take) begin
            table_low <= head_data;
            state <= head_last ? REPORT : TABLE_SECOND;
          end
        end

        TABLE_SECOND: begin
          if (take) begin
            if (head_last) begin
              table_write <= 1'b1;
              state <= HEADER;
            end else begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (take && head_last) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          if (idle) begin
            command_start <= 1'b1;
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // The entry loads whenever no write is held, so that its enable does not wait
  // for the parser. table_write rises only with a complete packet. Its clock runs
  // only in those cycles, and the entry has no reset, so the gate need not open for one.
  logic table_load;
  logic table_clk;

  assign table_load = (state == TABLE_SECOND) && (!table_write || table_ready);

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (table_load) begin
      table_address <= address[6:0];
      table_data <= {4'd0, head_data[27:0], table_low};
    end
  end

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (reset)
    accept |-> !skid_valid);

  table_write_held: assert property (@(posedge clk) disable iff (reset)
    table_write && !table_ready |=> table_write && $stable(table_address) && $stable(table_data));

  one_command_at_a_time: assert property (@(posedge clk) disable iff (reset)
    command_start |-> !job_busy);

endmodule
