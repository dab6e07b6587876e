// Serial 16-point Hadamard transform on I and Q.
// Four single-path delay-feedback stages with strides 8, 4, 2 and 1 take one block sum per
// in_valid and give the 16 transform outputs in natural (Sylvester) order. Once the sixteenth
// input is in, the stages advance every second cycle on their own, so that the energy memory
// behind can alternate reads and writes. out_soon is high in the cycle before each output.

module fht16 #(
  parameter int INPUT_WIDTH = 9
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          clear,
  input  logic                          in_valid,
  input  logic signed [INPUT_WIDTH-1:0] in_i,
  input  logic signed [INPUT_WIDTH-1:0] in_q,
  output logic                          out_soon,
  output logic                          out_valid,
  output logic signed [INPUT_WIDTH+3:0] out_i,
  output logic signed [INPUT_WIDTH+3:0] out_q
);

  localparam int WIDTH1 = INPUT_WIDTH + 1;
  localparam int WIDTH2 = INPUT_WIDTH + 2;
  localparam int WIDTH3 = INPUT_WIDTH + 3;
  localparam int WIDTH4 = INPUT_WIDTH + 4;

  // Each stage's output register adds one advance of latency, so stage s sees its first
  // input 9, 14 and 17 advances after the transform's first input, and output k stands in
  // the last stage after advance 18 + k.
  localparam logic [5:0] STAGE2_START = 6'd9;
  localparam logic [5:0] STAGE3_START = 6'd14;
  localparam logic [5:0] STAGE4_START = 6'd17;
  localparam logic [5:0] FIRST_OUTPUT = 6'd18;
  localparam logic [5:0] LAST_OUTPUT = 6'd33;

  // Advance control
  logic [5:0] count;
  logic       tick;
  logic       flushing;
  logic       advance;
  logic       output_advance;

  assign flushing = count >= 6'd16;
  assign advance = flushing ? tick : in_valid;
  assign output_advance = count >= FIRST_OUTPUT && count <= LAST_OUTPUT;
  assign out_soon = advance && output_advance;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
      tick <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_soon;
      if (flushing) begin
        tick <= !tick;
      end
      if (advance) begin
        if (count == LAST_OUTPUT) begin
          count <= '0;
        end else begin
          count <= count + 6'd1;
        end
      end
    end
  end

  // Stage phases
  logic [5:0] phase2;
  logic [5:0] phase3;
  logic [5:0] phase4;
  logic       butterfly1;
  logic       butterfly2;
  logic       butterfly3;
  logic       butterfly4;

  assign phase2 = count - STAGE2_START;
  assign phase3 = count - STAGE3_START;
  assign phase4 = count - STAGE4_START;
  assign butterfly1 = count[3];
  assign butterfly2 = phase2[2];
  assign butterfly3 = phase3[1];
  assign butterfly4 = phase4[0];

  // Stage 1, stride 8
  logic signed [WIDTH1-1:0] delay1_i [8];
  logic signed [WIDTH1-1:0] delay1_q [8];
  logic signed [WIDTH1-1:0] stage1_i;
  logic signed [WIDTH1-1:0] stage1_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int index = 7; index > 0; index--) begin
        delay1_i[index] <= delay1_i[index-1];
        delay1_q[index] <= delay1_q[index-1];
      end
      if (butterfly1) begin
        stage1_i <= delay1_i[7] + WIDTH1'(in_i);
        stage1_q <= delay1_q[7] + WIDTH1'(in_q);
        delay1_i[0] <= delay1_i[7] - WIDTH1'(in_i);
        delay1_q[0] <= delay1_q[7] - WIDTH1'(in_q);
      end else begin
        stage1_i <= delay1_i[7];
        stage1_q <= delay1_q[7];
        delay1_i[0] <= WIDTH1'(in_i);
        delay1_q[0] <= WIDTH1'(in_q);
      end
    end
  end

  // Stage 2, stride 4
  logic signed [WIDTH2-1:0] delay2_i [4];
  logic signed [WIDTH2-1:0] delay2_q [4];
  logic signed [WIDTH2-1:0] stage2_i;
  logic signed [WIDTH2-1:0] stage2_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int index = 3; index > 0; index--) begin
        delay2_i[index] <= delay2_i[index-1];
        delay2_q[index] <= delay2_q[index-1];
      end
      if (butterfly2) begin
        stage2_i <= delay2_i[3] + WIDTH2'(stage1_i);
        stage2_q <= delay2_q[3] + WIDTH2'(stage1_q);
        delay2_i[0] <= delay2_i[3] - WIDTH2'(stage1_i);
        delay2_q[0] <= delay2_q[3] - WIDTH2'(stage1_q);
      end else begin
        stage2_i <= delay2_i[3];
        stage2_q <= delay2_q[3];
        delay2_i[0] <= WIDTH2'(stage1_i);
        delay2_q[0] <= WIDTH2'(stage1_q);
      end
    end
  end

  // Stage 3, stride 2
  logic signed [WIDTH3-1:0] delay3_i [2];
  logic signed [WIDTH3-1:0] delay3_q [2];
  logic signed [WIDTH3-1:0] stage3_i;
  logic signed [WIDTH3-1:0] stage3_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      delay3_i[1] <= delay3_i[0];
      delay3_q[1] <= delay3_q[0];
      if (butterfly3) begin
        stage3_i <= delay3_i[1] + WIDTH3'(stage2_i);
        stage3_q <= delay3_q[1] + WIDTH3'(stage2_q);
        delay3_i[0] <= delay3_i[1] - WIDTH3'(stage2_i);
        delay3_q[0] <= delay3_q[1] - WIDTH3'(stage2_q);
      end else begin
        stage3_i <= delay3_i[1];
        stage3_q <= delay3_q[1];
        delay3_i[0] <= WIDTH3'(stage2_i);
        delay3_q[0] <= WIDTH3'(stage2_q);
      end
    end
  end

  // Stage 4, stride 1
  logic signed [WIDTH4-1:0] delay4_i;
  logic signed [WIDTH4-1:0] delay4_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (butterfly4) begin
        out_i <= delay4_i + WIDTH4'(stage3_i);
        out_q <= delay4_q + WIDTH4'(stage3_q);
        delay4_i <= delay4_i - WIDTH4'(stage3_i);
        delay4_q <= delay4_q - WIDTH4'(stage3_q);
      end else begin
        out_i <= delay4_i;
        out_q <= delay4_q;
        delay4_i <= WIDTH4'(stage3_i);
        delay4_q <= WIDTH4'(stage3_q);
      end
    end
  end

endmodule
