// Comma-free decoder of step 2.
// For each of the 64 groups we read one group table word, then for each of the 15 cyclic
// shifts sum the energies of the S measured slots, one energy memory read per cycle. The
// metrics are compared as they complete, in group then shift order, keeping the first strict
// maximum and the largest of the others. The group table sits on the free clock so that table
// writes go on while the step is stopped. A write waits in any cycle with a decoder read, and
// while table_hold says that it goes to the bank that the running job's step 2 has still to read.

module cfd (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        clk_free,
  input  logic        reset,
  input  logic        start,
  input  logic        bank,
  input  logic [3:0]  slots,
  input  logic        abort,
  output logic        energy_read,
  output logic [7:0]  energy_address,
  input  logic [31:0] energy_data,
  output logic        done,
  output logic [5:0]  group,
  output logic [3:0]  frame_slot,
  output logic [31:0] metric_best,
  output logic [31:0] metric_second,
  input  logic        table_write,
  input  logic [6:0]  table_address,
  input  logic [63:0] table_data,
  input  logic        table_hold,
  output logic        table_ready
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    CAPTURE,
    SCAN,
    DRAIN
  } state_t;

  state_t state;

  // Read schedule
  logic        table_read;
  logic        table_bank;
  logic [5:0]  scan_group;
  logic [3:0]  scan_shift;
  logic [3:0]  scan_slot;
  logic [3:0]  table_slot;
  logic [3:0]  last_slot;
  logic [59:0] table_word;
  logic [63:0] table_read_data;
  logic [63:0] table_codes;
  logic [3:0]  code;
  logic        issue_first;
  logic        issue_last;
  logic        pipeline_busy;
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        first1;
  logic        first2;
  logic        last1;
  logic        last2;

  // table_slot follows (scan_slot + scan_shift) mod 15
  assign table_codes = {4'd0, table_word};
  assign code = table_codes[table_slot*4 +: 4];
  assign pipeline_busy = energy_read || valid1 || valid2 || valid3;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      state <= IDLE;
      table_read <= 1'b0;
      energy_read <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      energy_read <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            table_read <= 1'b1;
            state <= TABLE;
          end
        end
        TABLE: begin
          table_read <= 1'b0;
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= SCAN;
        end
        SCAN: begin
          energy_read <= 1'b1;
          if (scan_slot == last_slot && scan_shift == 4'd14) begin
            if (scan_group == 6'd63) begin
              state <= DRAIN;
            end else begin
              table_read <= 1'b1;
              state <= TABLE;
            end
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          table_bank <= bank;
          last_slot <= slots - 4'd1;
          scan_group <= '0;
        end
      end
      CAPTURE: begin
        table_word <= table_read_data[59:0];
        scan_shift <= '0;
        scan_slot <= '0;
        table_slot <= '0;
      end
      SCAN: begin
        energy_address <= {scan_slot, code};
        issue_first <= scan_slot == 4'd0;
        issue_last <= scan_slot == last_slot;
        if (scan_slot == last_slot) begin
          scan_slot <= '0;
          scan_shift <= scan_shift + 4'd1;
          table_slot <= scan_shift + 4'd1;
          if (scan_shift == 4'd14) begin
            scan_group <= scan_group + 6'd1;
          end
        end else begin
          scan_slot <= scan_slot + 4'd1;
          if (table_slot == 4'd14) begin
            table_slot <= '0;
          end else begin
            table_slot <= table_slot + 4'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Metric sums
  // energy_data is the energy memory's registered output, two cycles after the read.
  logic [31:0] metric;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= energy_read;
      valid2 <= valid1;
      valid3 <= valid2 && last2;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= issue_first;
    last1 <= issue_last;
    first2 <= first1;
    last2 <= last1;
    if (valid2) begin
      if (first2) begin
        metric <= energy_data;
      end else begin
        metric <= metric + energy_data;
      end
    end
  end

  // Best and second metric
  logic [5:0] result_group;
  logic [3:0] result_shift;
  logic [5:0] best_group;
  logic [3:0] best_shift;

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      result_group <= '0;
      result_shift <= '0;
      best_group <= '0;
      best_shift <= '0;
      metric_best <= '0;
      metric_second <= '0;
    end else if (valid3) begin
      if (result_shift == 4'd14) begin
        result_shift <= '0;
        result_group <= result_group + 6'd1;
      end else begin
        result_shift <= result_shift + 4'd1;
      end
      if (metric > metric_best) begin
        metric_best <= metric;
        metric_second <= metric_best;
        best_group <= result_group;
        best_shift <= result_shift;
      end else if (metric > metric_second) begin
        metric_second <= metric;
      end
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (reset) begin
      group <= '0;
      frame_slot <= '0;
    end else if (state == DRAIN && !pipeline_busy) begin
      group <= best_group;
      if (best_shift == 4'd0) begin
        frame_slot <= '0;
      end else begin
        frame_slot <= 4'd15 - best_shift;
      end
    end
  end

  // Group table
  assign table_ready = !table_read && !table_hold;

  sram_128x64 u_group_table (
    .clk        (clk_free),
    .test_enable (test_enable),
    .enable     (table_read || (table_write && !table_hold)),
    .write      (!table_read),
    .address    (table_read ? {table_bank, scan_group} : table_address),
    .write_data (table_data),
    .read_data  (table_read_data)
  );

endmodule
