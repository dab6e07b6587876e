// Primary sync code matched filter, four positions per cycle.
// A 16-tap inner filter with taps two samples apart gives 8-bit I and Q per
// lane, and a four-stage Golay correlator over the outer sequence (delays of
// 64, 32, 8 and 16 quads) turns those into the 256-chip correlation. Every
// lane advances only on a valid quad, so the sample stream may have gaps.
// The correlation of quad k leaves with input quad k + 128 and carries that
// quad's keep flag. The inputs are expected straight from registers.

module psc_mf (
  input  logic              clk,
  input  logic              test_enable,
  input  logic              reset,
  input  logic              quad_valid,
  input  logic              quad_keep,
  input  logic [31:0]       quad_data,
  output logic              correlation_valid,
  output logic [3:0][11:0]  correlation_i,
  output logic [3:0][11:0]  correlation_q
);

  // Bit k is set where the inner sequence a(k) is +1
  localparam logic [15:0] INNER_CODE = 16'b1001_0101_0011_1111;

  // Each outer stage k forms a = a' + w d(b') and b = a' - w d(b'), where d
  // is the stage delay. The seeds w are -1, -1, +1, -1 for the 64-, 32-, 8-
  // and 16-quad stages, and branch a of the last stage is the correlation with
  // the outer sequence in time order.

  // Valid and keep pipeline, stage 0 at the inputs
  logic [6:0] stage_valid;
  logic [7:0] stage_keep;

  assign stage_valid[0] = quad_valid;
  assign stage_keep[0] = quad_valid & quad_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[6:1] <= '0;
      stage_keep[7:1] <= '0;
    end else begin
      stage_valid[6:1] <= stage_valid[5:0];
      stage_keep[7:1] <= stage_keep[6:0];
    end
  end

  assign correlation_valid = stage_keep[7];

  // Sample history
  logic [7:0][31:0] history;

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      history <= {history[6:0], quad_data};
    end
  end

  // Window of 36 samples, oldest first
  logic [35:0][3:0] window_i;
  logic [35:0][3:0] window_q;

  always_comb begin
    for (int sample = 0; sample < 36; sample++) begin
      if (sample < 32) begin
        window_i[sample] = history[7 - sample / 4][8 * (sample % 4) +: 4];
        window_q[sample] = history[7 - sample / 4][8 * (sample % 4) + 4 +: 4];
      end else begin
        window_i[sample] = quad_data[8 * (sample - 32) +: 4];
        window_q[sample] = quad_data[8 * (sample - 32) + 4 +: 4];
      end
    end
  end

  // Inner filter
  logic [3:0][7:0] inner_i;
  logic [3:0][7:0] inner_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [7:0] sum_i;
      logic signed [7:0] sum_q;
      sum_i = '0;
      sum_q = '0;
      for (int tap = 0; tap < 16; tap++) begin
        if (INNER_CODE[tap]) begin
          sum_i = sum_i + 8'($signed(window_i[lane + 2 * tap]));
          sum_q = sum_q + 8'($signed(window_q[lane + 2 * tap]));
        end else begin
          sum_i = sum_i - 8'($signed(window_i[lane + 2 * tap]));
          sum_q = sum_q - 8'($signed(window_q[lane + 2 * tap]));
        end
      end
      inner_i[lane] <= sum_i;
      inner_q[lane] <= sum_q;
    end
  end

  // 64-quad stage in the register file
  logic [5:0]  delay64_read_address;
  logic [5:0]  delay64_write_address;
  logic [63:0] delay64_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay64_read_address <= '0;
    end else if (stage_valid[0]) begin
      delay64_read_address <= delay64_read_address + 6'd1;
    end
    delay64_write_address <= delay64_read_address;
  end

  regfile_64x64 u_mf_delay64 (
    .clk          (clk),
    .test_enable  (test_enable),
    .write        (stage_valid[1]),
    .write_address(delay64_write_address),
    .write_data   ({inner_q, inner_i}),
    .read         (stage_valid[0]),
    .read_address (delay64_read_address),
    .read_data    (delay64_read_data)
  );

  logic [3:0][7:0] current64_i;
  logic [3:0][7:0] current64_q;
  logic [3:0][7:0] delayed64_i;
  logic [3:0][7:0] delayed64_q;

  always_ff @(posedge clk) begin
    current64_i <= inner_i;
    current64_q <= inner_q;
    {delayed64_q, delayed64_i} <= delay64_read_data;
  end

  // Stage 1, seed -1
  logic [3:0][8:0] a1_i;
  logic [3:0][8:0] a1_q;
  logic [3:0][8:0] b1_i;
  logic [3:0][8:0] b1_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      a1_i[lane] <= 9'($signed(current64_i[lane])) - 9'($signed(delayed64_i[lane]));
      a1_q[lane] <= 9'($signed(current64_q[lane])) - 9'($signed(delayed64_q[lane]));
      b1_i[lane] <= 9'($signed(current64_i[lane])) + 9'($signed(delayed64_i[lane]));
      b1_q[lane] <= 9'($signed(current64_q[lane])) + 9'($signed(delayed64_q[lane]));
    end
  end

  // 32-quad stage in two register files, I in the low one and Q in the high one
  logic [4:0]  delay32_read_address;
  logic [4:0]  delay32_write_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] delay32_read_data_i;
  logic [45:0] delay32_read_data_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset) begin
      delay32_read_address <= '0;
    end else if (stage_valid[2]) begin
      delay32_read_address <= delay32_read_address + 5'd1;
    end
    delay32_write_address <= delay32_read_address;
  end

  regfile_32x46 u_mf_delay32_lo (
    .clk          (clk),
    .test_enable  (test_enable),
    .write        (stage_valid[3]),
    .write_address(delay32_write_address),
    .write_data   ({10'd0, b1_i}),
    .read         (stage_valid[2]),
    .read_address (delay32_read_address),
    .read_data    (delay32_read_data_i)
  );

  regfile_32x46 u_mf_delay32_hi (
    .clk          (clk),
    .test_enable  (test_enable),
    .write        (stage_valid[3]),
    .write_address(delay32_write_address),
    .write_data   ({10'd0, b1_q}),
    .read         (stage_valid[2]),
    .read_address (delay32_read_address),
    .read_data    (delay32_read_data_q)
  );

  logic [3:0][8:0] current32_i;
  logic [3:0][8:0] current32_q;
  logic [3:0][8:0] delayed32_i;
  logic [3:0][8:0] delayed32_q;

  always_ff @(posedge clk) begin
    current32_i <= a1_i;
    current32_q <= a1_q;
    delayed32_i <= delay32_read_data_i[35:0];
    delayed32_q <= delay32_read_data_q[35:0];
  end

  // Stage 2, seed -1
  logic [3:0][9:0] a2_i;
  logic [3:0][9:0] a2_q;
  logic [3:0][9:0] b2_i;
  logic [3:0][9:0] b2_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      a2_i[lane] <= 10'($signed(current32_i[lane])) - 10'($signed(delayed32_i[lane]));
      a2_q[lane] <= 10'($signed(current32_q[lane])) - 10'($signed(delayed32_q[lane]));
      b2_i[lane] <= 10'($signed(current32_i[lane])) + 10'($signed(delayed32_i[lane]));
      b2_q[lane] <= 10'($signed(current32_q[lane])) + 10'($signed(delayed32_q[lane]));
    end
  end

  // 8-quad stage in flip-flops, seed +1
  logic [7:0][3:0][9:0] delay8_i;
  logic [7:0][3:0][9:0] delay8_q;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      delay8_i <= {delay8_i[6:0], b2_i};
      delay8_q <= {delay8_q[6:0], b2_q};
    end
  end

  logic [3:0][10:0] a3_i;
  logic [3:0][10:0] a3_q;
  logic [3:0][10:0] b3_i;
  logic [3:0][10:0] b3_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      a3_i[lane] <= 11'($signed(a2_i[lane])) + 11'($signed(delay8_i[7][lane]));
      a3_q[lane] <= 11'($signed(a2_q[lane])) + 11'($signed(delay8_q[7][lane]));
      b3_i[lane] <= 11'($signed(a2_i[lane])) - 11'($signed(delay8_i[7][lane]));
      b3_q[lane] <= 11'($signed(a2_q[lane])) - 11'($signed(delay8_q[7][lane]));
    end
  end

  // 16-quad stage in flip-flops, seed -1
  logic [15:0][3:0][10:0] delay16_i;
  logic [15:0][3:0][10:0] delay16_q;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      delay16_i <= {delay16_i[14:0], b3_i};
      delay16_q <= {delay16_q[14:0], b3_q};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      correlation_i[lane] <= 12'($signed(a3_i[lane])) - 12'($signed(delay16_i[15][lane]));
      correlation_q[lane] <= 12'($signed(a3_q[lane])) - 12'($signed(delay16_q[15][lane]));
    end
  end

endmodule
