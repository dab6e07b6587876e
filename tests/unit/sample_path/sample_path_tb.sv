// Unit testbench for smem_fifo and sample_dist on two asynchronous clocks

module sample_path_tb;
  timeunit 1ps;
  timeprecision 100fs;

  localparam int SMEM_HALF = 651;

  // checked figures
  localparam int SMEM_REOPEN_LIMIT = 6;
  localparam int SRCH_CLOSE_WINDOW = 6;
  localparam int NOTICE_LIMIT = 6;

  logic        clk_srch = 1'b0;
  logic        clk_smem = 1'b0;
  logic        rst_srch_n = 1'b0;
  logic        rst_smem_n = 1'b0;
  logic        srch_reset;
  logic        smem_reset;
  logic        srch_reset_at_smem;

  logic [63:0] smem_tdata = '0;
  logic        smem_tvalid = 1'b0;
  logic        smem_tlast = 1'b0;
  logic        smem_tready;

  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_ready;
  logic        smem_in_reset;

  logic        pass_start = 1'b0;
  logic        pass_chip_rate = 1'b0;
  logic [3:0]  pass_slots = 4'd1;
  logic        pass_abort = 1'b0;
  logic        pass_done;
  logic        pass_early;
  logic        quad_valid;
  logic [31:0] quad_data;
  logic        quad_first;
  logic        quad_last;
  logic        chip_valid;
  logic [15:0] chip_data;
  logic        chip_first;
  logic        chip_last;

  int unsigned seed = 1;
  int          errors = 0;

  // design

  reset_sync #(
    .STAGES (3)
  ) u_srch_reset_sync (
    .clk        (clk_srch),
    .reset_n_in (rst_srch_n),
    .reset      (srch_reset)
  );

  reset_sync #(
    .STAGES (2)
  ) u_smem_reset_sync (
    .clk        (clk_smem),
    .reset_n_in (rst_smem_n),
    .reset      (smem_reset)
  );

  reset_sync #(
    .STAGES (2)
  ) u_srch_reset_at_smem_sync (
    .clk        (clk_smem),
    .reset_n_in (rst_srch_n),
    .reset      (srch_reset_at_smem)
  );

  smem_fifo u_smem_fifo (
    .clk_smem      (clk_smem),
    .smem_reset    (smem_reset),
    .srch_reset_at_smem (srch_reset_at_smem),
    .smem_tdata    (smem_tdata),
    .smem_tvalid   (smem_tvalid),
    .smem_tlast    (smem_tlast),
    .smem_tready   (smem_tready),
    .clk_srch      (clk_srch),
    .srch_reset    (srch_reset),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_last     (fifo_last),
    .fifo_ready    (fifo_ready),
    .smem_in_reset (smem_in_reset),
    .test_enable   (1'b0)
  );

  sample_dist u_sample_dist (
    .clk            (clk_srch),
    .reset          (srch_reset),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_last      (fifo_last),
    .fifo_ready     (fifo_ready),
    .pass_start     (pass_start),
    .pass_chip_rate (pass_chip_rate),
    .pass_drop      (1'b0),
    .pass_slots     (pass_slots),
    .pass_abort     (pass_abort),
    .pass_done      (pass_done),
    .pass_early     (pass_early),
    .pass_dropped   (),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data),
    .quad_first     (quad_first),
    .quad_last      (quad_last),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .chip_first     (chip_first),
    .chip_last      (chip_last)
  );

  function automatic void fail(string message);
    errors++;
    $error("%0t ps: %s", $time, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // clocks
  // clk_smem moves by up to 3 ps an edge, so the phase between the clocks wanders. The fast grade
  // runs with +srch_half_ps=407, its 406.9 ps rounded so that every clock edge stays on a whole
  // picosecond.

  int srch_half = 465;

  initial begin
    void'($value$plusargs("srch_half_ps=%d", srch_half));
    #($urandom(seed) % (2 * srch_half));
    forever begin
      #(srch_half);
      clk_srch = ~clk_srch;
    end
  end

  initial begin
    #($urandom % 1302);
    forever begin
      #(SMEM_HALF + int'($urandom % 7) - 3);
      clk_smem = ~clk_smem;
    end
  end

  // test settings

  int  slots = 1;
  int  gap_percent = 30;
  int  early_percent = 10;
  int  long_percent = 10;
  int  chip_percent = 50;
  int  start_gap_max = 12;
  bit  source_enable = 1'b0;
  bit  consumer_enable = 1'b0;
  bit  consumer_stop = 1'b0;
  bit  measuring = 1'b0;
  bit  reset_phase = 1'b0;

  function automatic int expected_beats();
    return slots * 640 + 64;
  endfunction

  // sample memory
  // Beat data holds the pass number, the beat index and a random word. A reset of the sample
  // memory abandons its pass, and it offers a beat in the first cycle after the reset.

  int  source_pass = 0;
  int  source_beat = 0;
  int  source_length = 0;
  bit  source_busy = 1'b0;
  bit  source_after_reset = 1'b0;
  int  passes_sent_early = 0;
  int  passes_sent_long = 0;

  function automatic int choose_length();
    int draw = int'($urandom % 100);
    int normal = expected_beats();
    if (draw < early_percent) begin
      passes_sent_early++;
      case ($urandom % 3)
        0: return 1;
        1: return normal - 1;
        default: return 1 + int'($urandom % (normal - 1));
      endcase
    end else if (draw < early_percent + long_percent) begin
      passes_sent_long++;
      return normal + 1 + int'($urandom % 40);
    end
    return normal;
  endfunction

  always @(posedge clk_smem) begin
    bit taken;
    taken = smem_tvalid && smem_tready;

    if (!rst_smem_n) begin
      if (source_busy) begin
        source_pass++;
      end
      source_busy = 1'b0;
      source_after_reset = 1'b1;
      smem_tvalid <= 1'b0;
      smem_tlast <= 1'b0;
    end else begin
      if (taken) begin
        source_beat++;
        if (source_beat == source_length) begin
          source_busy = 1'b0;
          source_pass++;
        end
      end

      if (!smem_tvalid || taken) begin
        if (!source_busy && source_enable) begin
          source_busy = 1'b1;
          source_beat = 0;
          source_length = choose_length();
        end

        if (source_busy && (source_after_reset || int'($urandom % 100) >= gap_percent)) begin
          smem_tvalid <= 1'b1;
          smem_tdata <= {16'(source_pass), 16'(source_beat), 32'($urandom)};
          smem_tlast <= source_beat == source_length - 1;
        end else begin
          smem_tvalid <= 1'b0;
          smem_tlast <= 1'b0;
        end
        source_after_reset = 1'b0;
      end
    end
  end

  // FIFO scoreboard
  // Every beat taken at the port is queued. A reset dooms the beats already queued. A doomed beat
  // may still come out of the FIFO before the read side has seen a sample-side reset, and never
  // after; beats that follow it must come out in order, with none lost.

  localparam int KEEP = 0;
  localparam int SMEM_DOOM = 1;
  localparam int SRCH_DOOM = 2;

  logic [64:0] port_beats [$];
  int          port_dooms [$];
  bit          mid_pass = 1'b0;
  bit          drop_expected = 1'b0;
  int          srch_close_count = 0;
  bit          smem_noticed = 1'b1;
  int          beats_taken = 0;
  int          beats_dropped_at_port = 0;
  int          srch_resets_mid_pass = 0;

  // called as rst_smem_n falls, which also drops the sample memory's tvalid
  function automatic void smem_reset_begins();
    foreach (port_dooms[index]) begin
      if (port_dooms[index] == KEEP) begin
        port_dooms[index] = SMEM_DOOM;
      end
    end
    mid_pass = 1'b0;
    drop_expected = 1'b0;
    smem_noticed = 1'b0;
    smem_tvalid = 1'b0;
    smem_tlast = 1'b0;
  endfunction

  // called as rst_srch_n falls
  function automatic void srch_reset_begins();
    foreach (port_dooms[index]) begin
      port_dooms[index] = SRCH_DOOM;
    end
    srch_close_count = SRCH_CLOSE_WINDOW;
  endfunction

  always @(posedge clk_smem) begin
    if (rst_smem_n && smem_tvalid && smem_tready) begin
      beats_taken++;
      if (srch_close_count > 0) begin
        port_beats.push_back({smem_tlast, smem_tdata});
        port_dooms.push_back(SRCH_DOOM);
      end else if (drop_expected) begin
        beats_dropped_at_port++;
        if (smem_tlast) begin
          drop_expected = 1'b0;
        end
      end else begin
        port_beats.push_back({smem_tlast, smem_tdata});
        port_dooms.push_back(KEEP);
      end
      mid_pass = !smem_tlast;
    end

    if (srch_close_count > 0) begin
      srch_close_count--;
      if (srch_close_count == 0) begin
        drop_expected = mid_pass;
        if (mid_pass) begin
          srch_resets_mid_pass++;
        end
      end
    end else if (!rst_srch_n && smem_tready) begin
      fail("smem_tready high while the read side is in reset");
    end

    if (!rst_smem_n && smem_tready) begin
      fail("smem_tready high during rst_smem_n");
    end
  end

  always @(posedge clk_srch) begin
    logic [64:0] beat;

    if (smem_in_reset) begin
      smem_noticed = 1'b1;
    end

    if (!srch_reset && smem_in_reset && fifo_valid) begin
      fail("fifo_valid while smem_in_reset");
    end

    if (!srch_reset && fifo_valid && fifo_ready) begin
      beat = {fifo_last, fifo_data};
      while (port_beats.size() > 0
             && (port_dooms[0] == SRCH_DOOM || (port_dooms[0] == SMEM_DOOM && smem_noticed))) begin
        void'(port_beats.pop_front());
        void'(port_dooms.pop_front());
      end
      if (port_beats.size() == 0) begin
        fail($sformatf("beat %h delivered that was never taken", beat));
      end else begin
        if (beat !== port_beats[0]) begin
          fail($sformatf("delivered beat %h, expected %h", beat, port_beats[0]));
        end
        void'(port_beats.pop_front());
        void'(port_dooms.pop_front());
      end
    end
  end

  function automatic int deliverable_beats();
    int count = 0;
    foreach (port_dooms[index]) begin
      if (port_dooms[index] == KEEP) begin
        count++;
      end
    end
    return count;
  endfunction

  // sequencer
  // Starts a pass, waits for pass_done or pass_early, and aborts while smem_in_reset is high.
  // After a reset of its own it starts a pass in the first cycle.

  typedef enum logic [1:0] {WAITING, RUNNING} consumer_state_t;
  consumer_state_t consumer_state = WAITING;
  int  start_delay = 0;
  bit  force_abort = 1'b0;
  int  passes_done = 0;
  int  passes_early = 0;
  int  passes_aborted = 0;
  int  passes_chip = 0;
  int  running_cycles = 0;

  always @(posedge clk_srch) begin
    pass_start <= 1'b0;
    pass_abort <= 1'b0;
    if (srch_reset) begin
      consumer_state <= WAITING;
      start_delay = 0;
    end else if (smem_in_reset || force_abort) begin
      pass_abort <= 1'b1;
      if (consumer_state == RUNNING) begin
        passes_aborted++;
      end
      consumer_state <= WAITING;
      force_abort = 1'b0;
    end else if (consumer_state == RUNNING) begin
      running_cycles++;
      if (running_cycles > 8 * expected_beats() + 2000) begin
        fail("pass neither done nor ended early");
        running_cycles = 0;
      end
      if (pass_done || pass_early) begin
        consumer_state <= WAITING;
        start_delay = ($urandom % 4 == 0) ? 0 : int'($urandom % (start_delay_limit() + 1));
      end
    end else if (start_delay > 0) begin
      start_delay--;
    end else if (consumer_enable && !consumer_stop) begin
      pass_start <= 1'b1;
      pass_chip_rate <= int'($urandom % 100) < chip_percent;
      pass_slots <= 4'(slots);
      consumer_state <= RUNNING;
      running_cycles = 0;
    end
  end

  function automatic int start_delay_limit();
    return start_gap_max;
  endfunction

  // reference model
  // Beat-level model of the distributor, fed with the beats that leave the FIFO. It predicts
  // every group with its flags and the pass_done and pass_early pulses.

  typedef struct packed {
    logic        chip;
    logic [31:0] data;
    logic        first;
    logic        last;
    logic        done;
    logic        early;
  } group_t;

  group_t expected_groups [$];
  bit     model_run = 1'b0;
  bit     model_drain = 1'b0;
  bit     model_chip = 1'b0;
  int     model_beats = 0;
  int     model_index = 0;
  int     model_slots = 1;
  int     beats_drained = 0;

  // timing figures
  longint cycle = 0;
  longint start_cycle = 0;
  bit     start_ready = 1'b0;
  bit     start_check = 1'b0;
  bit     first_seen = 1'b1;
  int     latency = -1;
  int     latency_changes = 0;
  int     latency_samples = 0;
  longint group_run_start = 0;
  int     group_count = 0;
  int     bubbles = 0;
  int     measured_groups = 0;
  int     measured_cycles = 0;

  task automatic model_beat(input logic [63:0] data, input logic last);
    int groups = model_chip ? 4 : 2;
    for (int group = 0; group < groups; group++) begin
      group_t entry;
      entry.chip = model_chip;
      entry.data = model_chip ? 32'(data[16*group +: 16]) : data[32*group +: 32];
      entry.first = model_index == 0 && group == 0;
      entry.last = model_index == model_beats - 1 && group == groups - 1;
      entry.done = entry.last;
      entry.early = last && model_index < model_beats - 1 && group == groups - 1;
      expected_groups.push_back(entry);
    end

    if (model_index == model_beats - 1) begin
      model_run = 1'b0;
      model_drain = !last;
    end else if (last) begin
      model_run = 1'b0;
    end
    model_index++;
  endtask

  always @(posedge clk_srch) begin
    bit     any_group;
    group_t entry;
    cycle++;

    // outputs
    any_group = quad_valid || chip_valid;
    if (!srch_reset) begin
      if (quad_valid && chip_valid) begin
        fail("quad_valid and chip_valid together");
      end else if (any_group) begin
        if (expected_groups.size() == 0) begin
          fail("group without a beat behind it");
        end else begin
          entry = expected_groups.pop_front();
          if (chip_valid !== entry.chip
              || (entry.chip ? {16'd0, chip_data} : quad_data) !== entry.data
              || (entry.chip ? chip_first : quad_first) !== entry.first
              || (entry.chip ? chip_last : quad_last) !== entry.last
              || pass_done !== entry.done || pass_early !== entry.early) begin
            fail($sformatf("group chip %b data %h first %b last %b done %b early %b, expected %p",
                           chip_valid, chip_valid ? {16'd0, chip_data} : quad_data,
                           chip_valid ? chip_first : quad_first, chip_valid ? chip_last : quad_last,
                           pass_done, pass_early, entry));
          end
        end
      end else if (pass_done || pass_early) begin
        fail("pass_done or pass_early without a group");
      end

      // latency from pass_start with a beat waiting
      if (any_group && !first_seen) begin
        first_seen = 1'b1;
        if (start_ready) begin
          latency_samples++;
          if (latency >= 0 && latency != int'(cycle - start_cycle)) begin
            latency_changes++;
          end
          latency = int'(cycle - start_cycle);
        end
      end

      // bubbles inside a pass
      if (any_group) begin
        if ((chip_valid ? chip_first : quad_first)) begin
          group_run_start = cycle;
          group_count = 0;
        end
        group_count++;
        if ((chip_valid ? chip_last : quad_last) && measuring) begin
          bubbles += int'(cycle - group_run_start + 1) - group_count;
          measured_groups += group_count;
          measured_cycles += int'(cycle - group_run_start + 1);
        end
      end
    end

    // distributor state
    if (srch_reset || pass_abort) begin
      model_run = 1'b0;
      model_drain = 1'b0;
      expected_groups.delete();
      first_seen = 1'b1;
    end else begin
      // a beat waiting at the first edge of the pass
      if (start_check) begin
        start_ready = fifo_valid && !model_drain && !reset_phase;
        start_check = 1'b0;
      end

      if (fifo_valid && fifo_ready) begin
        if (model_drain) begin
          beats_drained++;
          if (fifo_last) begin
            model_drain = 1'b0;
          end
        end else if (model_run) begin
          model_beat(fifo_data, fifo_last);
        end else begin
          fail("distributor took a beat outside a pass");
        end
      end

      if (pass_start) begin
        model_run = 1'b1;
        model_chip = pass_chip_rate;
        model_slots = int'(pass_slots);
        model_beats = int'(pass_slots) * 640 + 64;
        model_index = 0;
        start_cycle = cycle;
        start_ready = 1'b0;
        start_check = 1'b1;
        first_seen = 1'b0;
        if (pass_chip_rate) begin
          passes_chip++;
        end
      end
    end

    if (!srch_reset && pass_done) begin
      passes_done++;
    end
    if (!srch_reset && pass_early) begin
      passes_early++;
    end
  end

  // reset checks

  int  smem_resets = 0;
  int  srch_resets = 0;
  int  smem_reopen_worst = 0;
  int  srch_reopen_worst = 0;
  int  notice_worst = 0;

  // no output unknown once the resets have acted
  always @(posedge clk_srch) begin
    if (!srch_reset && $isunknown({fifo_ready, fifo_valid, smem_in_reset, quad_valid, chip_valid,
                                   pass_done, pass_early})) begin
      fail("control output unknown on clk_srch");
    end
  end

  always @(posedge clk_smem) begin
    if (!smem_reset && $isunknown(smem_tready)) begin
      fail("smem_tready unknown");
    end
  end

  // Edge counts after a reset. A value sampled at an edge is the one set by the edge before, so
  // a count stops one edge after the event and is taken back by one.
  int  smem_notice_edges = -1;
  int  smem_reopen_edges = -1;
  int  srch_reopen_edges = -1;

  always @(posedge clk_srch) begin
    if (smem_notice_edges >= 0) begin
      if (smem_in_reset) begin
        notice_worst = smem_notice_edges > notice_worst ? smem_notice_edges : notice_worst;
        smem_notice_edges = -1;
      end else begin
        smem_notice_edges++;
      end
    end
  end

  always @(posedge clk_smem) begin
    if (smem_reopen_edges >= 0 && rst_smem_n) begin
      if (smem_tready) begin
        smem_reopen_worst = smem_reopen_edges > smem_reopen_worst ? smem_reopen_edges : smem_reopen_worst;
        smem_reopen_edges = -1;
      end else begin
        smem_reopen_edges++;
      end
    end
    if (srch_reopen_edges >= 0 && rst_srch_n) begin
      if (smem_tready) begin
        srch_reopen_worst = srch_reopen_edges > srch_reopen_worst ? srch_reopen_edges : srch_reopen_worst;
        srch_reopen_edges = -1;
      end else begin
        srch_reopen_edges++;
      end
    end
  end

  // Reset edges fall half a picosecond off the clock edges, which are on whole picoseconds,
  // so that no reset meets a clock edge in the same time step.
  task automatic pulse_reset(input bit sample_side);
    int width = 50 + int'($urandom % 20000);
    #0.5;
    if (sample_side) begin
      smem_resets++;
      rst_smem_n = 1'b0;
      smem_reset_begins();
      smem_notice_edges = 0;
      smem_reopen_edges = -1;
      #0.1;
      if (smem_tready !== 1'b0) begin
        fail("smem_tready not low at once with rst_smem_n");
      end
      #(width - 0.1);
      rst_smem_n = 1'b1;
      smem_reopen_edges = 0;
    end else begin
      srch_resets++;
      rst_srch_n = 1'b0;
      srch_reset_begins();
      srch_reopen_edges = -1;
      #(width);
      rst_srch_n = 1'b1;
      srch_reopen_edges = 0;
    end
    #0.5;
  endtask

  // phases

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_srch);
  endtask

  // Lets the source finish its pass and the sequencer take every beat, then stops both.
  task automatic settle(input string phase);
    int idle = 0;
    int limit = 0;
    source_enable = 1'b0;
    while (idle < 200) begin
      @(posedge clk_srch);
      limit++;
      if (limit > 200000) begin
        fail($sformatf("%s: no progress, %0d beats left", phase, deliverable_beats()));
        break;
      end
      if (!source_busy && deliverable_beats() == 0 && !model_drain && expected_groups.size() == 0
          && !smem_tvalid && !fifo_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    consumer_stop = 1'b1;
    wait_cycles(4);
    if (consumer_state == RUNNING) begin
      if (model_index != 0) begin
        fail($sformatf("%s: pass left with %0d beats", phase, model_index));
      end
      force_abort = 1'b1;
      wait_cycles(8);
    end
    if (port_beats.size() != 0 && deliverable_beats() != 0) begin
      fail($sformatf("%s: %0d beats never delivered", phase, deliverable_beats()));
    end
    port_beats.delete();
    port_dooms.delete();
    $display("%0t ps: %s settled, %0d passes done, %0d early, %0d aborted", $time, phase,
             passes_done, passes_early, passes_aborted);
  endtask

  task automatic run_phase(input string phase, input int passes);
    int target = passes_done + passes_early + passes_aborted + passes;
    source_enable = 1'b1;
    if (measuring) begin
      // beats must be waiting from the first group on
      wait_cycles(100);
    end
    consumer_stop = 1'b0;
    consumer_enable = 1'b1;
    while (passes_done + passes_early + passes_aborted < target) begin
      wait_cycles(100);
    end
    settle(phase);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-up with both resets
    #20000.5;
    rst_smem_n = 1'b1;
    #($urandom % 5000);
    rst_srch_n = 1'b1;
    wait_cycles(40);

    // mixed traffic with gaps, early and long passes
    run_phase("mixed", 40);

    // resets of each side alone, in mid-traffic
    reset_phase = 1'b1;
    early_percent = 5;
    long_percent = 5;
    consumer_stop = 1'b0;
    consumer_enable = 1'b1;
    source_enable = 1'b1;
    for (int index = 0; index < 24; index++) begin
      #(5000 + $urandom % 900000);
      pulse_reset(index % 2 == 0);
      #(200000 + $urandom % 4000000);
    end
    settle("resets");

    // many short resets, to meet the synchronizers at every phase
    gap_percent = 10;
    start_gap_max = 2;
    consumer_stop = 1'b0;
    consumer_enable = 1'b1;
    source_enable = 1'b1;
    for (int index = 0; index < 200; index++) begin
      #(5000 + $urandom % 300000);
      pulse_reset($urandom % 2 == 1);
      #(50000 + $urandom % 1000000);
    end
    settle("reset stress");
    reset_phase = 1'b0;
    gap_percent = 30;
    start_gap_max = 12;

    // sustained traffic, four samples a cycle with no bubble
    gap_percent = 0;
    early_percent = 0;
    long_percent = 0;
    start_gap_max = 0;
    measuring = 1'b1;
    chip_percent = 0;
    run_phase("quad throughput", 4);
    chip_percent = 100;
    run_phase("chip throughput", 4);
    measuring = 1'b0;

    // the longest pass, with one long and one early pass around it
    slots = 15;
    chip_percent = 0;
    gap_percent = 20;
    early_percent = 30;
    long_percent = 30;
    run_phase("fifteen slots", 3);

    // summary
    $display("FIGURE beats_taken %0d", beats_taken);
    $display("FIGURE beats_dropped_after_srch_reset %0d", beats_dropped_at_port);
    $display("FIGURE beats_drained %0d", beats_drained);
    $display("FIGURE passes done %0d early %0d aborted %0d chip %0d", passes_done, passes_early,
             passes_aborted, passes_chip);
    $display("FIGURE passes_sent early %0d long %0d", passes_sent_early, passes_sent_long);
    $display("FIGURE resets smem %0d srch %0d srch_mid_pass %0d", smem_resets, srch_resets,
             srch_resets_mid_pass);
    $display("FIGURE start_latency_cycles %0d over %0d passes, %0d changes", latency,
             latency_samples, latency_changes);
    $display("FIGURE groups %0d cycles %0d bubbles %0d", measured_groups, measured_cycles, bubbles);
    $display("FIGURE smem_reopen_edges worst %0d", smem_reopen_worst);
    $display("FIGURE srch_reopen_edges worst %0d", srch_reopen_worst);
    $display("FIGURE smem_notice_cycles worst %0d", notice_worst);

    if (latency_changes != 0 || latency_samples == 0) begin
      fail("latency from pass_start is not fixed");
    end
    if (bubbles != 0 || measured_groups == 0) begin
      fail("bubbles in sustained traffic");
    end
    if (smem_reopen_worst > SMEM_REOPEN_LIMIT) begin
      fail("smem_tready late after rst_smem_n");
    end
    if (notice_worst > NOTICE_LIMIT) begin
      fail("smem_in_reset late");
    end
    if (passes_sent_early < 3 || passes_sent_long < 3 || srch_resets_mid_pass < 3
        || beats_dropped_at_port == 0 || beats_drained == 0 || passes_aborted < 3
        || passes_chip < 3) begin
      fail("the run did not reach every case");
    end

    if (errors == 0) begin
      $display("PASS sample_path_tb seed %0d", seed);
    end else begin
      $fatal(1, "FAIL sample_path_tb seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #(1_000_000_000);
    $fatal(1, "FAIL sample_path_tb: time limit");
  end

endmodule
