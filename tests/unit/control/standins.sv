// Stand-ins for the clock gate, the sample distributor and the step units

module gate_standin (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable;
    end
  end

  assign gated_clk = clk & latched;

endmodule

// Ends each pass after a set number of cycles, or early on request
module dist_standin (
  input  logic clk,
  input  logic reset,
  input  logic pass_start,
  input  logic pass_chip_rate,
  input  logic pass_drop,
  input  logic pass_abort,
  input  int   pass_cycles,
  input  int   early_pass,
  output logic pass_done,
  output logic pass_early,
  output logic pass_dropped
);

  int   remaining;
  logic running;
  logic early;
  logic dropping;

  int   passes;
  int   aborts;
  int   drops;
  logic chip_rate_log [0:255];

  always_ff @(posedge clk) begin
    pass_done <= 1'b0;
    pass_early <= 1'b0;
    pass_dropped <= 1'b0;
    if (reset) begin
      running <= 1'b0;
      passes <= 0;
      aborts <= 0;
      drops <= 0;
    end else begin
      if (pass_start) begin
        if (running) begin
          $error("dist: pass started while one is running");
        end
        running <= 1'b1;
        dropping <= pass_drop;
        drops <= drops + int'(pass_drop);
        early <= (passes == early_pass);
        remaining <= (passes == early_pass) ? pass_cycles / 2 : pass_cycles;
        chip_rate_log[passes] <= pass_chip_rate;
        passes <= passes + 1;
      end else if (pass_abort) begin
        // An abort with no pass open ends a tail drop in the real distributor
        if (running) begin
          aborts <= aborts + 1;
        end
        running <= 1'b0;
      end else if (running) begin
        if (remaining == 0) begin
          running <= 1'b0;
          pass_done <= !early && !dropping;
          pass_early <= early && !dropping;
          pass_dropped <= dropping;
        end else begin
          remaining <= remaining - 1;
        end
      end
    end
  end

endmodule

// Step 1 on its gated clock: pass, peak scan and the peak list
module step1_standin (
  input  logic             clk,
  input  logic             reset,
  input  logic             pass_start,
  input  logic             first_pass,
  input  logic [3:0]       slots,
  input  logic             abort,
  input  logic             scan_start,
  input  int               pass_cycles,
  input  logic [7:0]       next_valid,
  input  logic [7:0][12:0] next_position,
  input  logic [7:0][15:0] next_energy,
  input  logic [15:0]      next_cycles,
  output logic             pass_done,
  output logic             scan_done,
  output logic [7:0]       peak_valid,
  output logic [7:0][12:0] peak_position,
  output logic [7:0][15:0] peak_energy,
  output logic [15:0]      update_cycles
);

  int   remaining;
  logic passing;
  logic scanning;

  int   passes;
  int   aborts;
  logic first_log [0:255];
  int   slots_log [0:255];

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_done <= 1'b0;
      scan_done <= 1'b0;
      passing <= 1'b0;
      scanning <= 1'b0;
      peak_valid <= 8'd0;
      peak_position <= '0;
      peak_energy <= '0;
      update_cycles <= 16'd0;
      passes <= 0;
      aborts <= 0;
    end else begin
      pass_done <= 1'b0;
      scan_done <= 1'b0;
      if (abort) begin
        passing <= 1'b0;
        scanning <= 1'b0;
        aborts <= aborts + 1;
      end else if (pass_start) begin
        if (passing || scanning) begin
          $error("step1: pass started while busy");
        end
        passing <= 1'b1;
        remaining <= pass_cycles;
        first_log[passes] <= first_pass;
        slots_log[passes] <= int'(slots);
        passes <= passes + 1;
      end else if (scan_start) begin
        if (passing || scanning) begin
          $error("step1: scan started while busy");
        end
        scanning <= 1'b1;
        remaining <= 9;
      end else if (passing || scanning) begin
        if (remaining == 0) begin
          pass_done <= passing;
          scan_done <= scanning;
          if (scanning) begin
            peak_valid <= next_valid;
            peak_position <= next_position;
            peak_energy <= next_energy;
            update_cycles <= next_cycles;
          end
          passing <= 1'b0;
          scanning <= 1'b0;
        end else begin
          remaining <= remaining - 1;
        end
      end
    end
  end

endmodule

// Step 2 on its gated clock, with the group table on the free clock
module step2_standin (
  input  logic        clk,
  input  logic        reset,
  input  logic        clk_free,
  input  logic        pass_start,
  input  logic        first_pass,
  input  logic [12:0] position,
  input  logic        abort,
  input  logic        decode_start,
  input  logic        bank,
  input  int          pass_cycles,
  input  logic [5:0]  next_group,
  input  logic [3:0]  next_frame_slot,
  input  logic [31:0] next_best,
  input  logic [31:0] next_second,
  input  logic        table_write,
  input  logic [6:0]  table_address,
  input  logic [63:0] table_data,
  input  int          busy_percent,
  output logic        pass_done,
  output logic        decode_done,
  output logic [5:0]  group,
  output logic [3:0]  frame_slot,
  output logic [31:0] metric_best,
  output logic [31:0] metric_second,
  output logic        table_ready
);

  int   remaining;
  logic passing;
  logic decoding;

  int   passes;
  int   aborts;
  logic first_log [0:255];
  int   position_log [0:255];
  logic bank_log;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_done <= 1'b0;
      decode_done <= 1'b0;
      passing <= 1'b0;
      decoding <= 1'b0;
      group <= 6'd0;
      frame_slot <= 4'd0;
      metric_best <= 32'd0;
      metric_second <= 32'd0;
      passes <= 0;
      aborts <= 0;
    end else begin
      pass_done <= 1'b0;
      decode_done <= 1'b0;
      if (abort) begin
        passing <= 1'b0;
        decoding <= 1'b0;
        aborts <= aborts + 1;
      end else if (pass_start) begin
        if (passing || decoding) begin
          $error("step2: pass started while busy");
        end
        passing <= 1'b1;
        remaining <= pass_cycles;
        first_log[passes] <= first_pass;
        position_log[passes] <= int'(position);
        passes <= passes + 1;
      end else if (decode_start) begin
        if (passing || decoding) begin
          $error("step2: decode started while busy");
        end
        decoding <= 1'b1;
        bank_log <= bank;
        remaining <= 12;
      end else if (passing || decoding) begin
        if (remaining == 0) begin
          pass_done <= passing;
          decode_done <= decoding;
          if (decoding) begin
            group <= next_group;
            frame_slot <= next_frame_slot;
            metric_best <= next_best;
            metric_second <= next_second;
          end
          passing <= 1'b0;
          decoding <= 1'b0;
        end else begin
          remaining <= remaining - 1;
        end
      end
    end
  end

  // Group table, with random decoder reads that hold writes off
  logic [63:0] table_memory [0:127];
  int          writes;

  always_ff @(posedge clk_free) begin
    if (reset) begin
      table_ready <= 1'b1;
      writes <= 0;
    end else begin
      table_ready <= ($urandom_range(99) >= busy_percent);
      if (table_write && table_ready) begin
        table_memory[table_address] <= table_data;
        writes <= writes + 1;
      end
    end
  end

endmodule

// Step 3 on its gated clock: setup, pass and result search
module step3_standin (
  input  logic        clk,
  input  logic        reset,
  input  logic        setup_start,
  input  logic [5:0]  group,
  input  logic [3:0]  frame_slot,
  input  logic [12:0] position,
  input  logic [3:0]  slots,
  input  logic        long,
  input  logic [3:0]  periods,
  input  logic        pass_start,
  input  logic        first_pass,
  input  logic        abort,
  input  logic        result_start,
  input  int          pass_cycles,
  input  logic        fail_setup,
  input  logic [2:0]  next_code,
  input  logic [4:0]  next_hypothesis,
  input  logic [31:0] next_best,
  input  logic [31:0] next_second,
  output logic        setup_done,
  output logic        setup_error,
  output logic        pass_done,
  output logic        result_done,
  output logic [2:0]  code_index,
  output logic [4:0]  hypothesis,
  output logic [31:0] energy_best,
  output logic [31:0] energy_second
);

  int   remaining;
  logic setting;
  logic passing;
  logic searching;

  int   setups;
  int   passes;
  int   aborts;
  logic first_log [0:255];
  logic [31:0] setup_log;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_done <= 1'b0;
      setup_error <= 1'b0;
      pass_done <= 1'b0;
      result_done <= 1'b0;
      setting <= 1'b0;
      passing <= 1'b0;
      searching <= 1'b0;
      code_index <= 3'd0;
      hypothesis <= 5'd0;
      energy_best <= 32'd0;
      energy_second <= 32'd0;
      setups <= 0;
      passes <= 0;
      aborts <= 0;
    end else begin
      setup_done <= 1'b0;
      setup_error <= 1'b0;
      pass_done <= 1'b0;
      result_done <= 1'b0;
      if (abort) begin
        setting <= 1'b0;
        passing <= 1'b0;
        searching <= 1'b0;
        aborts <= aborts + 1;
      end else if (setup_start) begin
        if (setting || passing || searching) begin
          $error("step3: setup started while busy");
        end
        setting <= 1'b1;
        remaining <= 6;
        setup_log <= {group, frame_slot, position, slots, long, periods};
        setups <= setups + 1;
      end else if (pass_start) begin
        if (setting || passing || searching) begin
          $error("step3: pass started while busy");
        end
        passing <= 1'b1;
        remaining <= pass_cycles;
        first_log[passes] <= first_pass;
        passes <= passes + 1;
      end else if (result_start) begin
        if (setting || passing || searching) begin
          $error("step3: search started while busy");
        end
        searching <= 1'b1;
        remaining <= 8;
      end else if (setting || passing || searching) begin
        if (remaining == 0) begin
          setup_done <= setting;
          setup_error <= setting & fail_setup;
          pass_done <= passing;
          result_done <= searching;
          if (searching) begin
            code_index <= next_code;
            hypothesis <= next_hypothesis;
            energy_best <= next_best;
            energy_second <= next_second;
          end
          setting <= 1'b0;
          passing <= 1'b0;
          searching <= 1'b0;
        end else begin
          remaining <= remaining - 1;
        end
      end
    end
  end

endmodule
