# Synthesis of srch at the slow corner: gatesyn tools/synth.tcl OUT_DIR RTL_FILES...
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source [file join [file dirname [info script]] .. flow settings.tcl]
file mkdir $out_dir

# SYNTH_THREADS can cap the threads on a shared machine, and the netlist does not depend on them
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : $threads}]
read_liberty -dont_use $dont_use_cells {*}$slow_libs
read_liberty {*}$macro_libs

# Registers keep their names and stay, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design -parameter HYPOTHESES=$hypotheses {*}$rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

# Clock gates
# The wrapper clock_gate holds exactly one ICG cell, so the ICG instances of the elaborated design
# stand for the wrapper instances at every depth. All are kept, also where an enable looks constant,
# because synthesis would otherwise turn an always-open gate into a wire.
# Registers are left out of the search because before synthesis they have no library cell yet.
proc clock_gate_cells {} {
  set cells [delete_from_list [get_cells -hierarchical *] [all_registers -cells]]
  lmap cell $cells { if {![string match ICG* [get_property $cell ref_name]]} continue; set cell }
}
set rtl_gate_cells [clock_gate_cells]
if {[llength $rtl_gate_cells] == 0} { error "synthesis: no clock gate cell found in the RTL" }
set_dont_touch $rtl_gate_cells
set rtl_gates [lsort [lmap cell $rtl_gate_cells { get_full_name $cell }]]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/synth.v

# Every gate of the RTL must come out as a cell of its own name
set netlist_gates [dict create]
foreach cell [clock_gate_cells] {
  dict set netlist_gates [get_full_name $cell] [get_property $cell ref_name]
}
set lost_gates [lmap gate $rtl_gates { if {[dict exists $netlist_gates $gate]} continue; set gate }]
set report [open $out_dir/clock_gates.rpt w]
puts $report "# [llength $rtl_gates] clock gates in the RTL, [dict size $netlist_gates] clock gate cells in the netlist"
foreach gate [lsort [dict keys $netlist_gates]] { puts $report "$gate [dict get $netlist_gates $gate]" }
foreach gate $lost_gates { puts $report "$gate lost" }
close $report
puts "synthesis: [dict size $netlist_gates] clock gate cells for [llength $rtl_gates] clock gates in the RTL"
if {[llength $lost_gates] > 0} {
  error "synthesis: [llength $lost_gates] clock gates of the RTL have no cell in the netlist: [join $lost_gates {, }]"
}

# Threshold flavors: SLVT may be at most slvt_max_share of the cells
set cells [get_cells -hierarchical *]
set slvt [llength [lsearch -all [lmap cell $cells { get_property $cell ref_name }] *_SL]]
set share [expr {double($slvt) / [llength $cells]}]
puts [format "synthesis: %d cells, %d SLVT (%.1f%%)" [llength $cells] $slvt [expr {100 * $share}]]
if {$share > $slvt_max_share} { error "synthesis: SLVT share above [expr {100 * $slvt_max_share}]%" }
