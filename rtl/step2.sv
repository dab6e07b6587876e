// Step 2: secondary sync correlation and comma-free decoding

module step2 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        clk_free,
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
  input  logic        decode_start,
  input  logic        bank,
  output logic        decode_done,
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

  logic [3:0]  slot_count;
  logic        energy_read;
  logic [7:0]  energy_address;
  logic [31:0] energy_data;

  ssc_corr u_ssc_corr (
    .clk            (clk),
    .test_enable    (test_enable),
    .reset          (reset),
    .pass_start     (pass_start),
    .first_pass     (first_pass),
    .slots          (slots),
    .position       (position),
    .abort          (abort),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data),
    .quad_first     (quad_first),
    .quad_last      (quad_last),
    .pass_done      (pass_done),
    .slot_count     (slot_count),
    .decode_read    (energy_read),
    .decode_address (energy_address),
    .energy_data    (energy_data)
  );

  cfd u_cfd (
    .clk            (clk),
    .test_enable    (test_enable),
    .clk_free       (clk_free),
    .reset          (reset),
    .start          (decode_start),
    .bank           (bank),
    .slots          (slot_count),
    .abort          (abort),
    .energy_read    (energy_read),
    .energy_address (energy_address),
    .energy_data    (energy_data),
    .done           (decode_done),
    .group          (group),
    .frame_slot     (frame_slot),
    .metric_best    (metric_best),
    .metric_second  (metric_second),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data),
    .table_hold     (table_hold),
    .table_ready    (table_ready)
  );

endmodule
