// Secondary sync correlator of step 2.
// Every quad of the pass gives two on-time chips at the chosen slot timing, and the first 256
// chips of every slot are multiplied by z and summed in blocks of 16. A serial 16-point Hadamard
// transform turns the 16 block sums into one correlation per secondary code, and each energy is
// added into u_ssc_energy at address slot x 16 + code, the first pass writing without reading.
// Between passes the memory's port is lent to the decoder.

module ssc_corr (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        pass_start,
  input  logic        first_pass,
  input  logic [3:0]  slots,
  input  logic [12:0] position,
  input  logic        abort,
  input  logic        quad_valid,
  input  logic [31:0] quad_data,
  input  logic        quad_first,
  input  logic        quad_last,
  output logic        pass_done,
  output logic [3:0]  slot_count,
  input  logic        decode_read,
  input  logic [7:0]  decode_address,
  output logic [31:0] energy_data
);

  localparam logic [10:0] LAST_PHASE = 11'd1279;

  // Signs of z: block q of 16 chips carries +b or -b, and b itself is negative at chips 6, 7,
  // 8, 10, 12 and 15.
  localparam logic [15:0] BLOCK_NEGATIVE = 16'b1111_1010_1100_1000;
  localparam logic [15:0] CHIP_NEGATIVE = 16'b1001_0101_1100_0000;

  // Pass control
  logic        armed;
  logic        taking;
  logic        stream_done;
  logic        writes_done;
  logic        accumulate;
  logic        lane_odd;
  logic        straddle;
  logic [10:0] skip;
  logic [10:0] phase;
  logic [3:0]  slot;
  logic        skipping;
  logic        quad_take;
  logic        in_window;
  logic        last_write;
  logic        memory_read;
  logic        memory_write;
  logic        energy_valid;
  logic [7:0]  write_address;

  // The window of slot j starts at quad (p >> 2) + 1280 j, one quad later when p mod 4 is 2 or
  // 3 because the first chip pair then straddles two quads.
  assign skip = 11'(position[12:2]) + 11'(position[1]);
  assign quad_take = quad_valid && (taking || (armed && quad_first));
  assign in_window = !skipping && slot != slot_count && phase[10:7] == 4'd0;
  assign last_write = energy_valid && write_address == {slot_count - 4'd1, 4'hf};

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      armed <= 1'b0;
      taking <= 1'b0;
      stream_done <= 1'b0;
      writes_done <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (pass_start) begin
        armed <= 1'b1;
        taking <= 1'b0;
        stream_done <= 1'b0;
        writes_done <= 1'b0;
      end else begin
        if (quad_take) begin
          armed <= 1'b0;
          taking <= !quad_last;
          stream_done <= quad_last;
        end
        if (last_write) begin
          writes_done <= 1'b1;
        end
        if (stream_done && writes_done) begin
          stream_done <= 1'b0;
          writes_done <= 1'b0;
          pass_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= 4'd1;
    end else if (pass_start) begin
      slot_count <= slots;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      accumulate <= !first_pass;
      lane_odd <= position[0];
      straddle <= position[1];
      skipping <= skip != 11'd0;
      slot <= '0;
      if (skip == 11'd0) begin
        phase <= '0;
      end else begin
        phase <= 11'd1280 - skip;
      end
    end else if (quad_take) begin
      if (phase == LAST_PHASE) begin
        phase <= '0;
        if (skipping) begin
          skipping <= 1'b0;
        end else if (slot != slot_count) begin
          slot <= slot + 4'd1;
        end
      end else begin
        phase <= phase + 11'd1;
      end
    end
  end

  // On-time chip pairs
  logic [7:0] sample_low;
  logic [7:0] sample_high;
  logic [7:0] sample_held;
  logic [7:0] chip0;
  logic [7:0] chip1;
  logic       pair_valid;
  logic       pair_block_start;
  logic       pair_block_end;
  logic       negate0;
  logic       negate1;
  logic       block_negative;

  assign sample_low = lane_odd ? quad_data[15:8] : quad_data[7:0];
  assign sample_high = lane_odd ? quad_data[31:24] : quad_data[23:16];
  assign block_negative = BLOCK_NEGATIVE[phase[6:3]];

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= quad_take && in_window;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_take) begin
      sample_held <= sample_high;
      chip0 <= straddle ? sample_held : sample_low;
      chip1 <= straddle ? sample_low : sample_high;
      pair_block_start <= phase[2:0] == 3'd0;
      pair_block_end <= phase[2:0] == 3'd7;
      negate0 <= block_negative ^ CHIP_NEGATIVE[{phase[2:0], 1'b0}];
      negate1 <= block_negative ^ CHIP_NEGATIVE[{phase[2:0], 1'b1}];
    end
  end

  // Block sums
  function automatic logic signed [4:0] signed_chip(input logic [3:0] value, input logic negate);
    logic signed [4:0] extended;
    extended = 5'(signed'(value));
    return negate ? -extended : extended;
  endfunction

  logic signed [5:0] pair_i;
  logic signed [5:0] pair_q;
  logic signed [8:0] block_i;
  logic signed [8:0] block_q;
  logic              block_valid;

  assign pair_i = 6'(signed_chip(chip0[3:0], negate0)) + 6'(signed_chip(chip1[3:0], negate1));
  assign pair_q = 6'(signed_chip(chip0[7:4], negate0)) + 6'(signed_chip(chip1[7:4], negate1));

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= pair_valid && pair_block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_block_start) begin
        block_i <= 9'(pair_i);
        block_q <= 9'(pair_q);
      end else begin
        block_i <= block_i + 9'(pair_i);
        block_q <= block_q + 9'(pair_q);
      end
    end
  end

  // Hadamard transform
  logic               transform_soon;
  logic               transform_valid;
  logic signed [12:0] transform_i;
  logic signed [12:0] transform_q;

  fht16 #(
    .INPUT_WIDTH (9)
  ) u_fht (
    .clk       (clk),
    .reset     (reset),
    .clear     (abort),
    .in_valid  (block_valid),
    .in_i      (block_i),
    .in_q      (block_q),
    .out_soon  (transform_soon),
    .out_valid (transform_valid),
    .out_i     (transform_i),
    .out_q     (transform_q)
  );

  // Energies
  // Each correlation x is split as 64 xh + xl, so the squares come from 7 x 7 and 7 x 6 bit
  // products in one stage and the energy 4096 (xh^2) + 128 (xh xl) + xl^2 is summed in the next.
  logic signed [6:0]  high_i;
  logic signed [6:0]  high_q;
  logic signed [6:0]  low_i;
  logic signed [6:0]  low_q;
  logic signed [13:0] product_high;
  logic signed [13:0] product_middle;
  logic signed [13:0] product_low;
  logic        [11:0] energy_high;
  logic signed [13:0] energy_middle;
  logic        [12:0] energy_low;
  logic               partial_valid;
  logic signed [26:0] energy_sum;
  logic        [24:0] energy;

  assign high_i = transform_i[12:6];
  assign high_q = transform_q[12:6];
  assign low_i = {1'b0, transform_i[5:0]};
  assign low_q = {1'b0, transform_q[5:0]};
  assign product_high = high_i * high_i + high_q * high_q;
  assign product_middle = high_i * low_i + high_q * low_q;
  assign product_low = low_i * low_i + low_q * low_q;
  assign energy_sum = 27'(signed'({1'b0, energy_high, 12'd0})) + (27'(energy_middle) <<< 7)
                    + 27'(signed'({1'b0, energy_low}));

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      partial_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      partial_valid <= transform_valid;
      energy_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    energy_high <= 12'(product_high);
    energy_middle <= product_middle;
    energy_low <= 13'(product_low);
    energy <= 25'(energy_sum);
  end

  // Energy memory
  // A read is issued in the cycle in which the transform output appears, and the write of the
  // same word three cycles later. Outputs come every second cycle, so reads and writes never
  // share a cycle.
  logic [7:0]  memory_address;
  logic [7:0]  read_address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      memory_read <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_read <= transform_soon && accumulate;
      memory_write <= energy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_address <= '0;
      write_address <= '0;
    end else begin
      if (transform_soon) begin
        read_address <= read_address + 8'd1;
      end
      if (energy_valid) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transform_soon) begin
      memory_address <= read_address;
    end else if (energy_valid) begin
      memory_address <= write_address;
    end
  end

  always_ff @(posedge clk) begin
    energy_data <= read_data;
    if (accumulate) begin
      write_data <= energy_data + 32'(energy);
    end else begin
      write_data <= 32'(energy);
    end
  end

  sram_256x32 u_ssc_energy (
    .clk        (clk),
    .test_enable (test_enable),
    .enable     (memory_read || memory_write || decode_read),
    .write      (memory_write),
    .address    (decode_read ? decode_address : memory_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
