# Kit, both corners, a stage database and one mode's constraints
# The caller sets stage_input and clock_tree_built, and may set sdc_mode (func by default).

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }

read_db $stage_input

set ::clock_tree_built $clock_tree_built
if {![info exists sdc_mode]} { set sdc_mode func }
read_sdc [expr {$sdc_mode eq "func" ? $func_sdc : "$flow_root/constraints/$sdc_mode.sdc"}]

source $rc_script
# The platform prices clock wires at 51 ohm/um, well above the M5 and M6 that the trunks use
set_wire_rc -clock -layer $clock_wire_layer

set_thread_count $threads
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
source $flow_root/flow/padding.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
