// Slot profile accumulation over three single-port macros of 256 x 128 bits.
// Two quads of energies make one word of eight positions. Reads fall on every
// other cycle and the write of a word follows its read three cycles later, so
// the two never meet on a macro. The read is issued one or two cycles before
// the word is complete, using the valid flags that run ahead of the energies.
// After the last pass a scan reads the profile back one position per cycle.

module profile_acc #(
  parameter int ENERGY_LATENCY = 2
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             reset,

  input  logic             pass_start,
  input  logic             first_pass,
  input  logic [3:0]       slots,
  input  logic             abort,
  output logic             pass_done,
  output logic [15:0]      update_cycles,

  // Energies arrive ENERGY_LATENCY cycles after correlation_valid
  input  logic             correlation_valid,
  input  logic [3:0][15:0] energy,

  input  logic             scan_start,
  output logic             scan_valid,
  output logic [15:0]      scan_energy
);

  localparam int PROFILE_WORDS = 640;
  localparam int PROFILE_POSITIONS = 5120;

  // Pass parameters
  logic        first_pass_held;
  logic [3:0]  last_slot;
  logic [6:0]  last_quad_high;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      first_pass_held <= first_pass;
      last_slot <= slots - 4'd1;
      last_quad_high <= 7'({slots, 2'd0}) + 7'(slots) - 7'd1;
    end
  end

  // Flags running ahead of the energies, index 0 at the correlation
  logic                      early_half;
  logic [ENERGY_LATENCY:0]   ahead_valid;
  logic [ENERGY_LATENCY:0]   ahead_half;

  assign ahead_valid[0] = correlation_valid;
  assign ahead_half[0] = early_half;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      ahead_valid[ENERGY_LATENCY:1] <= '0;
    end else begin
      ahead_valid[ENERGY_LATENCY:1] <= ahead_valid[ENERGY_LATENCY-1:0];
    end
    ahead_half[ENERGY_LATENCY:1] <= ahead_half[ENERGY_LATENCY-1:0];
    if (reset || pass_start) begin
      early_half <= 1'b0;
    end else if (correlation_valid) begin
      early_half <= ~early_half;
    end
  end

  logic arrive_valid;
  logic arrive_half;
  logic upper_coming;

  assign arrive_valid = ahead_valid[ENERGY_LATENCY];
  assign arrive_half = ahead_half[ENERGY_LATENCY];

  // Word assembly
  logic [3:0][15:0] lower_energy;
  logic [7:0][15:0] word_energy;

  always_ff @(posedge clk) begin
    if (arrive_valid && !arrive_half) begin
      lower_energy <= energy;
    end
    if (arrive_valid && arrive_half) begin
      word_energy <= {energy, lower_energy};
    end
  end

  // Read slots alternate with write slots
  logic read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // Read issue, one or two cycles before the upper half arrives
  logic       issue;
  logic [9:0] issue_word;
  logic [3:0] issue_slot;
  logic       issue_fresh;
  logic       issue_last;

  assign upper_coming = (ahead_valid[ENERGY_LATENCY-1] && ahead_half[ENERGY_LATENCY-1])
                      || (ahead_valid[ENERGY_LATENCY-2] && ahead_half[ENERGY_LATENCY-2]);
  assign issue = ~read_slot & upper_coming;
  assign issue_fresh = first_pass_held && issue_slot == 4'd0;
  assign issue_last = issue_slot == last_slot && issue_word == 10'(PROFILE_WORDS - 1);

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      issue_word <= '0;
      issue_slot <= '0;
    end else if (issue) begin
      if (issue_word == 10'(PROFILE_WORDS - 1)) begin
        issue_word <= '0;
        issue_slot <= issue_slot + 4'd1;
      end else begin
        issue_word <= issue_word + 10'd1;
      end
    end
  end

  // Word operations: read in cycle R, add in R + 2, write in R + 3
  logic [2:0] operation_valid;
  logic [2:0][9:0] operation_word;
  logic [2:0] operation_fresh;
  logic [2:0] operation_last;
  logic finishing;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      operation_valid <= '0;
      finishing <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      operation_valid <= {operation_valid[1:0], issue};
      finishing <= operation_valid[2] & operation_last[2];
      pass_done <= finishing;
    end
    operation_word <= {operation_word[1:0], issue_word};
    operation_fresh <= {operation_fresh[1:0], issue_fresh};
    operation_last <= {operation_last[1:0], issue_last};
  end

  // Step-1 cycle count, first arrival to last arrival of each pass
  logic [14:0] arrive_count;
  logic        counting;
  logic        count_first;
  logic        count_last;

  assign count_first = arrive_valid && arrive_count == '0;
  // A pass holds S x 5 x 256 quads, so the last one ends in 0xff.
  assign count_last = arrive_valid && arrive_count[14:8] == last_quad_high && &arrive_count[7:0];

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      arrive_count <= '0;
    end else if (arrive_valid) begin
      arrive_count <= arrive_count + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      counting <= 1'b0;
    end else if (count_last) begin
      counting <= 1'b0;
    end else if (count_first) begin
      counting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_cycles <= '0;
    end else if (pass_start && first_pass) begin
      update_cycles <= '0;
    end else if ((counting || count_first) && update_cycles != 16'hffff) begin
      update_cycles <= update_cycles + 16'd1;
    end
  end

  // Scan: position 5119, then 0 to 5119, then 0 again
  logic        scanning;
  logic [12:0] scan_position;
  logic [12:0] scan_count;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      scanning <= 1'b0;
    end else if (scan_start) begin
      scanning <= 1'b1;
    end else if (scanning && scan_count == 13'(PROFILE_POSITIONS + 1)) begin
      scanning <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || scan_start) begin
      scan_position <= 13'(PROFILE_POSITIONS - 1);
      scan_count <= '0;
    end else if (scanning) begin
      scan_position <= scan_position == 13'(PROFILE_POSITIONS - 1) ? '0 : scan_position + 13'd1;
      scan_count <= scan_count + 13'd1;
    end
  end

  // Scan tags: macro read, read data, stored word, selected position
  logic [4:1]      scan_tag_valid;
  logic [4:1][1:0] scan_tag_bank;
  logic [3:1][2:0] scan_tag_lane;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      scan_tag_valid <= '0;
    end else begin
      scan_tag_valid <= {scan_tag_valid[3:1], scanning};
    end
    scan_tag_bank <= {scan_tag_bank[3:1], scan_position[12:11]};
    scan_tag_lane <= {scan_tag_lane[2:1], scan_position[2:0]};
  end

  // Macros and their slices
  logic [2:0]            read_request;
  logic [2:0]            write_request;
  logic [7:0]            read_address;
  logic [2:0]            memory_enable;
  logic [2:0]            memory_write;
  logic [2:0][7:0]       memory_address;
  logic [2:0][127:0]     memory_write_data;
  logic [2:0][127:0]     memory_read_data;
  logic [2:0][15:0]      lane_energy;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      if (scanning) begin
        read_request[bank] = scan_position[12:11] == 2'(bank);
      end else begin
        read_request[bank] = issue && !issue_fresh && issue_word[9:8] == 2'(bank);
      end
      write_request[bank] = operation_valid[2] && operation_word[2][9:8] == 2'(bank);
    end
  end

  assign read_address = scanning ? scan_position[10:3] : issue_word[7:0];

  profile_slice u_slice0 (
    .clk              (clk),
    .reset            (reset),
    .read_request     (read_request[0]),
    .read_address     (read_address),
    .write_request    (write_request[0]),
    .write_address    (operation_word[2][7:0]),
    .fresh            (operation_fresh[2]),
    .energy           (word_energy),
    .lane             (scan_tag_lane[3]),
    .lane_energy      (lane_energy[0]),
    .memory_enable    (memory_enable[0]),
    .memory_write     (memory_write[0]),
    .memory_address   (memory_address[0]),
    .memory_write_data(memory_write_data[0]),
    .memory_read_data (memory_read_data[0])
  );

  sram_256x128 u_profile0 (
    .clk       (clk),
    .test_enable (test_enable),
    .enable    (memory_enable[0]),
    .write     (memory_write[0]),
    .address   (memory_address[0]),
    .write_data(memory_write_data[0]),
    .read_data (memory_read_data[0])
  );

  profile_slice u_slice1 (
    .clk              (clk),
    .reset            (reset),
    .read_request     (read_request[1]),
    .read_address     (read_address),
    .write_request    (write_request[1]),
    .write_address    (operation_word[2][7:0]),
    .fresh            (operation_fresh[2]),
    .energy           (word_energy),
    .lane             (scan_tag_lane[3]),
    .lane_energy      (lane_energy[1]),
    .memory_enable    (memory_enable[1]),
    .memory_write     (memory_write[1]),
    .memory_address   (memory_address[1]),
    .memory_write_data(memory_write_data[1]),
    .memory_read_data (memory_read_data[1])
  );

  sram_256x128 u_profile1 (
    .clk       (clk),
    .test_enable (test_enable),
    .enable    (memory_enable[1]),
    .write     (memory_write[1]),
    .address   (memory_address[1]),
    .write_data(memory_write_data[1]),
    .read_data (memory_read_data[1])
  );

  profile_slice u_slice2 (
    .clk              (clk),
    .reset            (reset),
    .read_request     (read_request[2]),
    .read_address     (read_address),
    .write_request    (write_request[2]),
    .write_address    (operation_word[2][7:0]),
    .fresh            (operation_fresh[2]),
    .energy           (word_energy),
    .lane             (scan_tag_lane[3]),
    .lane_energy      (lane_energy[2]),
    .memory_enable    (memory_enable[2]),
    .memory_write     (memory_write[2]),
    .memory_address   (memory_address[2]),
    .memory_write_data(memory_write_data[2]),
    .memory_read_data (memory_read_data[2])
  );

  sram_256x128 u_profile2 (
    .clk       (clk),
    .test_enable (test_enable),
    .enable    (memory_enable[2]),
    .write     (memory_write[2]),
    .address   (memory_address[2]),
    .write_data(memory_write_data[2]),
    .read_data (memory_read_data[2])
  );

`ifndef SYNTHESIS
  // A gap in the energies must never put a read on a write slot of the same macro.
  read_write_apart : assert property (@(posedge clk) disable iff (reset) (read_request & write_request) == 3'd0);
`endif

  assign scan_valid = scan_tag_valid[4];
  always_comb begin
    case (scan_tag_bank[4])
      2'd0: scan_energy = lane_energy[0];
      2'd1: scan_energy = lane_energy[1];
      default: scan_energy = lane_energy[2];
    endcase
  end

endmodule
