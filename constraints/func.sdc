# srch functional mode (ps, fF)

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# clk_srch, 1.0752 GHz, the base grade
# The fast grade's constraints, func_fast.sdc, are written from this file by constraints/fast_grade.py
# (make constraints) with the clk_srch period alone changed: here and in each bound below that is one
# clk_srch period (-ignore_clock_latency 930).
create_clock -name clk_srch -period 930 [get_ports clk_srch]
set_clock_uncertainty -setup 30 [get_clocks clk_srch]
set_clock_uncertainty -hold 8 [get_clocks clk_srch]

# clk_smem, 768 MHz, asynchronous to clk_srch
create_clock -name clk_smem -period 1302 [get_ports clk_smem]
set_clock_uncertainty -setup 40 [get_clocks clk_smem]
set_clock_uncertainty -hold 8 [get_clocks clk_smem]

if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Scan shift is off in this mode, which also leaves the clock gates to their functional enables
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# Sample stream, against clk_smem
set outside [at_mean_arrival clk_smem]
set smem_inputs [get_ports {smem_tdata[*] smem_tvalid smem_tlast}]
set_input_delay {*}$outside -max 560 $smem_inputs
set_input_delay {*}$outside -min 0 $smem_inputs
set_output_delay {*}$outside -max 600 [get_ports smem_tready]
set_output_delay {*}$outside -min 0 [get_ports smem_tready]

# Command stream, against clk_srch
set outside [at_mean_arrival clk_srch]
set cmd_inputs [get_ports {cmd_data[*] cmd_valid cmd_last}]
set_input_delay {*}$outside -max 420 $cmd_inputs
set_input_delay {*}$outside -min 0 $cmd_inputs
set_output_delay {*}$outside -max 420 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Result stream, against clk_srch
set res_outputs [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$outside -max 465 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs
set_input_delay {*}$outside -max 465 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Scan ports, against clk_srch
# The chains are idle in this mode, but the ports keep a budget like the command stream's, so that the
# stitched SI paths and the last flop of each chain stay timed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 420 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 420 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
# Some chains begin on the FIFO's clk_smem flops, so their scan input crosses into clk_smem, which is
# unrelated to clk_srch in this mode. The bound, one clk_srch period, keeps that wire short like the
# other crossings.
set smem_flops [all_registers -clock clk_smem]
set_max_delay -ignore_clock_latency 930 -from $scan_inputs -to $smem_flops
# See above: across unrelated clocks hold is meaningless, and scan_en at 0 deselects SI in this mode.
set_false_path -hold -from $scan_inputs -to $smem_flops

# Resets
# rst_srch_n and rst_smem_n are asserted asynchronously and reach only the clear pins of their reset
# synchronizers. The bound, one clk_srch period, keeps the wire from the south and north edges short,
# and hold is meaningless.
set_max_delay -ignore_clock_latency 930 -from [get_ports {rst_srch_n rst_smem_n}]
# See above: asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_srch_n rst_smem_n}]

# Clock domain crossings in smem_fifo
# Only the FIFO's write side and its reset synchronizer run on clk_smem, so every path between the two
# sets below is one of the designed crossings: Gray pointers and reset levels into two-stage
# synchronizers, and FIFO words read once their pointer has crossed. A pointer must settle within one
# clk_srch period so that a Gray code is sampled with at most one bit in transition.
set smem_registers [all_registers -clock clk_smem]
set srch_registers [all_registers -clock clk_srch]
set_max_delay -ignore_clock_latency 930 -from $smem_registers -to $srch_registers
set_max_delay -ignore_clock_latency 930 -from $srch_registers -to $smem_registers
# See above: the synchronizers resolve the crossing, so the two clocks have no hold relation.
set_false_path -hold -from $smem_registers -to $srch_registers
set_false_path -hold -from $srch_registers -to $smem_registers
