// Pilot energies of the step-3 bank and the search for the best code and hypothesis.
// After each copy the shadow chain delivers one half entry (I or Q) per cycle. Each sum
// is rounded and saturated to 13 bits here, squared, and the entry's energy is added to
// its word of u_cpich_energy by a read and a write three cycles apart, so reads and
// writes fall on alternate cycles of the single-port memory.

module cpich_energy #(
  parameter int HYPOTHESES = 16
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        abort,

  input  logic [4:0]  cfg_shift,
  input  logic        long_period,

  input  logic        arm,
  input  logic        first_pass,

  input  logic        copy,
  input  logic [15:0] chain_data,
  output logic        drain_busy,
  output logic        drain_done,

  input  logic        result_start,
  output logic        result_done,
  output logic [2:0]  code_index,
  output logic [4:0]  hypothesis,
  output logic [31:0] energy_best,
  output logic [31:0] energy_second
);

  localparam int PAIRS = HYPOTHESES / 2;
  localparam int ENTRIES = 8 * HYPOTHESES;
  localparam int HALVES = 2 * ENTRIES;

  // Drain state
  logic       armed;
  logic       fresh;
  logic       draining;
  logic [8:0] half_count;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      armed      <= 1'b0;
      fresh      <= 1'b0;
      draining   <= 1'b0;
      half_count <= '0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
        fresh <= first_pass;
      end else if (drain_done) begin
        fresh <= 1'b0;
      end

      if (copy && armed) begin
        draining   <= 1'b1;
        half_count <= '0;
      end else if (draining) begin
        half_count <= half_count + 9'd1;
        if (half_count == 9'(HALVES - 1)) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // Rounding and 13-bit saturation
  logic [16:0] rounded;
  logic [16:0] scaled;
  logic [12:0] limited;

  assign rounded = {chain_data[15], chain_data} + (long_period ? 17'd2 : 17'd1);
  assign scaled  = long_period ? 17'($signed(rounded) >>> 2) : 17'($signed(rounded) >>> 1);

  always_comb begin
    if ($signed(scaled) > 17'sd4095) begin
      limited = 13'h0fff;
    end else if ($signed(scaled) < -17'sd4096) begin
      limited = 13'h1000;
    end else begin
      limited = scaled[12:0];
    end
  end

  // Pipeline tags: valid, imaginary half, last entry of the drain
  logic        round_valid;
  logic        round_imaginary;
  logic        round_last;
  logic [12:0] round_value;
  logic        square_valid;
  logic        square_imaginary;
  logic        square_last;
  logic [24:0] square_value;
  logic [24:0] square_real;
  logic        energy_valid;
  logic        energy_last;
  logic [25:0] energy_value;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      round_valid  <= 1'b0;
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      round_valid  <= draining;
      square_valid <= round_valid;
      energy_valid <= square_valid && square_imaginary;
    end
  end

  always_ff @(posedge clk) begin
    round_imaginary  <= half_count[0];
    round_last       <= half_count == 9'(HALVES - 1);
    round_value      <= limited;
    square_imaginary <= round_imaginary;
    square_last      <= round_last;
    square_value     <= 25'($signed(round_value) * $signed(round_value));
    if (square_valid && !square_imaginary) begin
      square_real <= square_value;
    end
    energy_last  <= square_last;
    energy_value <= ({1'b0, square_real} + {1'b0, square_value}) >> cfg_shift;
  end

  // Drain addresses: pairs from the head, then code, then hypothesis within the pair
  logic       drain_odd;
  logic [2:0] drain_code;
  logic [4:0] drain_pair;
  logic [7:0] drain_address;

  assign drain_address = 8'(drain_code * HYPOTHESES) + 8'(2 * drain_pair) + 8'(drain_odd);

  always_ff @(posedge clk) begin
    if (copy) begin
      drain_odd  <= 1'b0;
      drain_code <= '0;
      drain_pair <= 5'(PAIRS - 1);
    end else if (round_valid && !round_imaginary) begin
      drain_odd <= !drain_odd;
      if (drain_odd) begin
        drain_code <= drain_code + 3'd1;
        if (drain_code == 3'd7) begin
          drain_pair <= drain_pair - 5'd1;
        end
      end
    end
  end

  // Result scan: read, read data, registered word, compare
  logic       scanning;
  logic [7:0] scan_address;
  logic [2:0] scan_valid;
  logic [2:0] scan_first;
  logic [2:0] scan_last;
  logic [2:0] compare_code;
  logic [4:0] compare_hypothesis;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      scanning     <= 1'b0;
      scan_address <= '0;
      scan_valid   <= '0;
      result_done  <= 1'b0;
    end else begin
      if (result_start) begin
        scanning     <= 1'b1;
        scan_address <= '0;
      end else if (scanning) begin
        scan_address <= scan_address + 8'd1;
        if (scan_address == 8'(ENTRIES - 1)) begin
          scanning <= 1'b0;
        end
      end
      scan_valid  <= {scan_valid[1:0], scanning};
      result_done <= scan_valid[2] && scan_last[2];
    end
  end

  always_ff @(posedge clk) begin
    scan_first <= {scan_first[1:0], scan_address == 8'd0};
    scan_last  <= {scan_last[1:0], scan_address == 8'(ENTRIES - 1)};
  end

  // Memory port: drain reads, drain writes and scan reads never meet
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic [31:0] read_word;
  logic [7:0]  address_delay [2];
  logic [32:0] total;
  logic [31:0] accumulated;

  assign total       = fresh ? {7'd0, energy_value} : {1'b0, read_word} + {7'd0, energy_value};
  assign accumulated = total[32] ? 32'hffffffff : total[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= (round_valid && !round_imaginary && !fresh) || energy_valid || scanning;
      memory_write  <= energy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      memory_address    <= address_delay[1];
      memory_write_data <= accumulated;
    end else if (scanning) begin
      memory_address <= scan_address;
    end else begin
      memory_address <= drain_address;
    end
    address_delay[0] <= memory_address;
    address_delay[1] <= address_delay[0];
    read_word        <= memory_read_data;
  end

  sram_256x32 u_cpich_energy (
    .clk       (clk),
    .test_enable (test_enable),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_write_data),
    .read_data (memory_read_data)
  );

  // Best and second energies
  always_ff @(posedge clk) begin
    if (scan_valid[2]) begin
      if (scan_first[2]) begin
        energy_best   <= read_word;
        energy_second <= '0;
        code_index    <= '0;
        hypothesis    <= '0;
      end else if (read_word > energy_best) begin
        energy_best   <= read_word;
        energy_second <= energy_best;
        code_index    <= compare_code;
        hypothesis    <= compare_hypothesis;
      end else if (read_word > energy_second) begin
        energy_second <= read_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid[2]) begin
      if (scan_first[2]) begin
        compare_code       <= '0;
        compare_hypothesis <= 5'd1;
      end else if (compare_hypothesis == 5'(HYPOTHESES - 1)) begin
        compare_code       <= compare_code + 3'd1;
        compare_hypothesis <= '0;
      end else begin
        compare_hypothesis <= compare_hypothesis + 5'd1;
      end
    end
  end

  // Drain activity, for the completion check at every copy
  assign drain_busy = draining || round_valid || square_valid || energy_valid || memory_write;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= energy_valid && energy_last;
    end
  end

`ifndef SYNTHESIS
  drain_complete : assert property (@(posedge clk) disable iff (reset) copy |-> !drain_busy);
`endif

endmodule
