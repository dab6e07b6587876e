// Inside view for the abort sweep, in the project's own runs only: sign-off builds the testbench
// without it, because the testbench itself stays at the ports.
module srch_tb_inside;
  timeunit 1ns;
  timeprecision 10fs;

  initial srch_tb.inside_present = 1'b1;

  always @(posedge srch_tb.clk_srch) begin
    // Early tlast taken at the read side
    if (srch_tb.dut.fifo_valid && srch_tb.dut.fifo_ready && srch_tb.dut.fifo_last
        && !srch_tb.dut.u_sample_dist.pass_dropping && !srch_tb.dut.u_sample_dist.at_final)
      srch_tb.inside_early_take = $realtime;

    if (srch_tb.dut.fifo_valid && srch_tb.dut.fifo_ready && srch_tb.dut.fifo_last
        && srch_tb.dut.u_sample_dist.pass_dropping)
      srch_tb.inside_drop_take.push_back($realtime);

    // Edges at which setup_error and packet_done rise
    if (srch_tb.dut.u_seq.step3_setup_error)
      srch_tb.inside_setup_error = $realtime - srch_tb.srch_period;
    if (srch_tb.dut.u_seq.packet_done && srch_tb.dut.u_seq.state.name() == "PACKET_WAIT")
      srch_tb.inside_packet_done = $realtime;
    if (srch_tb.dut.u_seq.packet_done && srch_tb.dut.u_seq.state.name() == "PACKET_WAIT"
        && srch_tb.dut.u_seq.packet_kind == 2'd1)
      srch_tb.inside_group_done = $realtime;

    // Where the first rise of each job lands
    if (srch_tb.dut.u_seq.smem_reset_rise && srch_tb.inside_rise_state == "")
      srch_tb.inside_rise_state = {srch_tb.dut.u_seq.state.name(),
                                   srch_tb.dut.u_seq.issue_abort ? $sformatf(" with error %0d", srch_tb.dut.u_seq.error_cause) : "",
                                   (srch_tb.dut.fifo_valid && srch_tb.dut.fifo_ready && srch_tb.dut.fifo_last)
                                     ? " as a tlast is taken" : "",
                                   srch_tb.dut.u_seq.dist_pass_dropped ? " as a dropped pass ends" : "",
                                   srch_tb.dut.dist_pass_start ? " as a drop starts" : ""};
  end
endmodule
