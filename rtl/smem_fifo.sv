// Clock-crossing FIFO for the sample stream, 16 beats of 64 bits and tlast in flip-flops.
// The write side registers each beat at the port and stores it a cycle later, and the read side
// prefetches the oldest beat into an output register. Gray pointers and the reset levels of both
// sides cross through two-stage synchronizers. After a reset of either side the read side copies
// the write pointer until the write side has closed and opened again, which empties the FIFO
// without a pointer ever jumping while the other side still uses it. The port closes as soon as
// either reset falls: rst_smem_n through the write side's own reset, rst_srch_n through its copy
// on clk_smem, which keeps the write side closed until it has seen the read side inactive.

module smem_fifo (
  input  logic        clk_smem,
  input  logic        test_enable,
  input  logic        smem_reset,
  input  logic        srch_reset_at_smem,
  input  logic [63:0] smem_tdata,
  input  logic        smem_tvalid,
  input  logic        smem_tlast,
  output logic        smem_tready,
  input  logic        clk_srch,
  input  logic        srch_reset,
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic        fifo_last,
  input  logic        fifo_ready,
  output logic        smem_in_reset
);

  localparam int DEPTH = 16;
  localparam int POINTER_WIDTH = 5;

  // srch_active stays low for at least REOPEN_CYCLES + 2 cycles (11.2 ns), so the write side
  // sees it (up to 5.2 ns with its register) and its closed write_open is back here (up to 2.8 ns)
  // before srch_active rises. Otherwise a stale write_open_seen would end the flush too early.
  localparam int REOPEN_CYCLES = 10;

  // Cycles after the write side opens before the full check applies. Its cleared pointer takes
  // up to six clk_smem cycles to reach the read side's copy and return, and at most eight beats
  // can be written in that time, so the FIFO cannot be full yet.
  localparam int FRESH_CYCLES = 8;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] value;
    value[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // storage: written on clk_smem, read on clk_srch
  // Packed, so that each entry's own clock gives separate registers and no memory with 16 write
  // clocks
  logic [DEPTH-1:0][64:0] entries;

  // crossing registers
  logic                     write_in_reset;
  logic                     write_open;
  logic [POINTER_WIDTH-1:0] write_pointer_gray;
  logic                     srch_active;
  logic [POINTER_WIDTH-1:0] read_pointer_gray;

  // synchronized copies
  logic                     srch_active_seen;
  logic [POINTER_WIDTH-1:0] read_pointer_gray_seen;
  logic                     write_open_seen;
  logic                     write_in_reset_seen;
  logic [POINTER_WIDTH-1:0] write_pointer_gray_seen;

  // Not reset with the write side, so that write_open can rise six clk_smem cycles after
  // rst_smem_n without waiting for this synchronizer to refill.
  sync_bit u_srch_active_sync (
    .clk      (clk_smem),
    .reset    (1'b0),
    .data_in  (srch_active),
    .data_out (srch_active_seen)
  );

  sync_bit u_write_open_sync (
    .clk      (clk_srch),
    .reset    (srch_reset),
    .data_in  (write_open),
    .data_out (write_open_seen)
  );

  sync_bit u_write_in_reset_sync (
    .clk      (clk_srch),
    .reset    (srch_reset),
    .data_in  (write_in_reset),
    .data_out (write_in_reset_seen)
  );

  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_pointer_sync
    sync_bit u_read_pointer_sync (
      .clk      (clk_smem),
      .reset    (smem_reset),
      .data_in  (read_pointer_gray[bit_index]),
      .data_out (read_pointer_gray_seen[bit_index])
    );

    sync_bit u_write_pointer_sync (
      .clk      (clk_srch),
      .reset    (srch_reset),
      .data_in  (write_pointer_gray[bit_index]),
      .data_out (write_pointer_gray_seen[bit_index])
    );
  end

  // write side, clk_smem

  logic                     write_reset_delayed;
  logic                     srch_reset_held;
  logic                     tready_register;
  logic                     beat_pending;
  logic [64:0]              beat_register;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     mid_pass;
  logic                     dropping;

  logic                     port_take;
  logic                     port_keep;
  logic                     mid_pass_next;
  logic                     write_open_next;
  logic [POINTER_WIDTH-1:0] fill_now;
  logic                     full_next;
  logic [3:0]               fresh_count;
  logic                     fresh_done;

  assign smem_tready = tready_register & ~smem_reset & ~srch_reset_at_smem;
  assign port_take = smem_tvalid & smem_tready;
  assign port_keep = port_take & ~dropping;
  assign mid_pass_next = port_take ? ~smem_tlast : mid_pass;

  // open two cycles after the reset, so the pointer cleared below has settled on the read side,
  // and after a rst_srch_n only once the read side has been seen inactive and active again
  assign write_open_next = ~smem_reset & ~write_in_reset & ~write_reset_delayed & srch_active_seen
                         & ~srch_reset_at_smem & ~srch_reset_held;

  // fullness after this edge, against the last read pointer seen
  // For the first cycles after our own reset the read pointer seen may still be an old one, or
  // half of its jump to our cleared pointer, and could look full. The FIFO holds only what we
  // wrote since, so the check waits until a fresh read pointer has come back.
  assign fill_now = write_pointer + POINTER_WIDTH'(beat_pending) - from_gray(read_pointer_gray_seen);
  assign full_next = fresh_done
                   & (port_keep ? (fill_now == POINTER_WIDTH'(DEPTH - 1)) : (fill_now == POINTER_WIDTH'(DEPTH)));

  // reset levels
  always_ff @(posedge clk_smem) begin
    write_in_reset <= smem_reset;
    write_reset_delayed <= write_in_reset;
  end

  // rst_srch_n seen on this clock
  // srch_active_seen still shows the read side active for a few cycles after rst_srch_n falls. The
  // port is masked from the fall, and write_open stays low until srch_active_seen has been low, so
  // that no beat is taken that the read side's flush would then throw away and no pass begins
  // before the drop that the reset starts.
  always_ff @(posedge clk_smem) begin
    if (srch_reset_at_smem) begin
      srch_reset_held <= 1'b1;
    end else if (!srch_active_seen) begin
      srch_reset_held <= 1'b0;
    end
  end

  // port handshake
  always_ff @(posedge clk_smem) begin
    if (smem_reset) begin
      write_open <= 1'b0;
      tready_register <= 1'b0;
      beat_pending <= 1'b0;
    end else begin
      write_open <= write_open_next;
      tready_register <= write_open_next & write_open & ~full_next;
      beat_pending <= port_keep;
    end
  end

  assign fresh_done = fresh_count == 4'(FRESH_CYCLES);

  always_ff @(posedge clk_smem) begin
    if (smem_reset) begin
      fresh_count <= '0;
    end else if (write_open && !fresh_done) begin
      fresh_count <= fresh_count + 1'b1;
    end
  end

  always_ff @(posedge clk_smem) begin
    if (port_take) begin
      beat_register <= {smem_tlast, smem_tdata};
    end
  end

  // pass tracking
  // After the read side's reset reaches us in mid-pass, the rest of that pass is taken and dropped.
  always_ff @(posedge clk_smem) begin
    if (smem_reset) begin
      mid_pass <= 1'b0;
      dropping <= 1'b0;
    end else begin
      mid_pass <= mid_pass_next;
      if (!srch_active_seen) begin
        dropping <= mid_pass_next;
      end else if (port_take && smem_tlast) begin
        dropping <= 1'b0;
      end
    end
  end

  // write pointer
  // The clear waits two cycles into the reset, so the read side has seen write_open fall before
  // the pointer jumps. A beat taken just before the reset is still stored.
  always_ff @(posedge clk_smem) begin
    if (write_reset_delayed) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (beat_pending) begin
      write_pointer <= write_pointer + 1'b1;
      write_pointer_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // entry clocks
  // Each entry's clock runs only in the cycle that writes it. The entries have no reset, so
  // the gates need not open for one.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = beat_pending && write_pointer[3:0] == 4'(entry);

    clock_gate u_gate (
      .clk         (clk_smem),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entries[entry] <= beat_register;
      end
    end
  end

  // read side, clk_srch

  logic [3:0]               reopen_count;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     output_valid;
  logic [64:0]              output_register;

  logic                     read_open;
  logic                     fifo_empty;
  logic                     output_load;

  // flush whenever the write side is closed or was reset, until it has opened again
  assign read_open = srch_active & write_open_seen & ~write_in_reset_seen;
  assign fifo_empty = read_pointer_gray == write_pointer_gray_seen;
  assign output_load = read_open & ~fifo_empty & (~output_valid | fifo_ready);

  assign fifo_valid = output_valid & read_open;
  assign fifo_data = output_register[63:0];
  assign fifo_last = output_register[64];
  assign smem_in_reset = write_in_reset_seen;

  // read side activity
  always_ff @(posedge clk_srch) begin
    if (srch_reset) begin
      reopen_count <= '0;
      srch_active <= 1'b0;
    end else begin
      if (reopen_count != 4'(REOPEN_CYCLES)) begin
        reopen_count <= reopen_count + 1'b1;
      end
      srch_active <= reopen_count == 4'(REOPEN_CYCLES);
    end
  end

  // read pointer and output register
  always_ff @(posedge clk_srch) begin
    if (srch_reset || !read_open) begin
      read_pointer <= from_gray(write_pointer_gray_seen);
      read_pointer_gray <= write_pointer_gray_seen;
      output_valid <= 1'b0;
    end else if (output_load) begin
      read_pointer <= read_pointer + 1'b1;
      read_pointer_gray <= to_gray(read_pointer + 1'b1);
      output_valid <= 1'b1;
    end else if (fifo_ready) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_srch) begin
    if (output_load) begin
      output_register <= entries[read_pointer[3:0]];
    end
  end

endmodule
