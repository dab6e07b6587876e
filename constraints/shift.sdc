# srch scan shift mode (ps, fF)

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# Both clocks come from one 100 MHz tester clock in this mode, in phase, so they are timed together
create_clock -name clk_srch -period 10000 [get_ports clk_srch]
set_clock_uncertainty -setup 30 [get_clocks clk_srch]
set_clock_uncertainty -hold 8 [get_clocks clk_srch]

create_clock -name clk_smem -period 10000 [get_ports clk_smem]
set_clock_uncertainty -setup 40 [get_clocks clk_smem]
set_clock_uncertainty -hold 8 [get_clocks clk_smem]

if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Shift selects the scan inputs of every flop and opens the clock gates through their test enable
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, against clk_srch, which clocks most of every chain
set outside [at_mean_arrival clk_srch]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Stream ports keep their functional budgets against the slower tester clock
set_input_delay {*}$outside -max 420 [get_ports {cmd_data[*] cmd_valid cmd_last}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_data[*] cmd_valid cmd_last}]
set_input_delay {*}$outside -max 465 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 420 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]
set_output_delay {*}$outside -max 465 [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] res_valid res_last}]

set outside [at_mean_arrival clk_smem]
set_input_delay {*}$outside -max 560 [get_ports {smem_tdata[*] smem_tvalid smem_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {smem_tdata[*] smem_tvalid smem_tlast}]
set_output_delay {*}$outside -max 600 [get_ports smem_tready]
set_output_delay {*}$outside -min 0 [get_ports smem_tready]

# Resets
# rst_srch_n and rst_smem_n stay asynchronous in this mode and reach only the clear pins of their reset
# synchronizers, which stay out of the chains.
set_max_delay -ignore_clock_latency 930 -from [get_ports {rst_srch_n rst_smem_n}]
# See above: asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_srch_n rst_smem_n}]
