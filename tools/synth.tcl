# Synthesis of srch at the slow corner: gatesyn tools/synth.tcl OUT_DIR RTL_FILES...
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $out_dir

set_thread_count $threads
read_liberty -dont_use $dont_use_cells {*}$slow_libs
read_liberty {*}$macro_libs

# Registers keep their names and stay, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design -parameter HYPOTHESES=$hypotheses {*}$rtl_files
read_sdc -read_dir /opt/signoff $flow_root/constraints/func.sdc

# The instantiated clock gates are kept even where an enable looks constant
set_dont_touch [get_cells -hierarchical u_gate_*.*]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/synth.v

# Threshold flavors: SLVT may be at most slvt_max_share of the cells
set cells [get_cells -hierarchical *]
set slvt [llength [lsearch -all [lmap cell $cells { get_property $cell ref_name }] *_SL]]
set share [expr {double($slvt) / [llength $cells]}]
puts [format "synthesis: %d cells, %d SLVT (%.1f%%)" [llength $cells] $slvt [expr {100 * $share}]]
if {$share > $slvt_max_share} { error "synthesis: SLVT share above [expr {100 * $slvt_max_share}]%" }
