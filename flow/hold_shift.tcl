# Hold repair in scan shift mode, after the tree
# Shift times clk_smem and clk_srch together from one tester clock, so the FIFO's functional crossings,
# which the functional mode bounds only for setup, get a hold check there. Repair runs under the shift
# constraints in a session of its own, and the functional slack is reported again afterwards.
source [file join [file dirname [info script]] settings.tcl]

set stage_input $build_dir/cts.odb
set clock_tree_built 1
set sdc_mode shift
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl
apply_padding

set block [ord::get_db_block]
estimate_parasitics -placement
report_worst_slack -min -digits 1

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "hold_shift: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

apply_padding
detailed_placement
check_placement
estimate_parasitics -placement
stage_report hold_shift_shift

write_db $build_dir/hold_shift.odb
write_def $build_dir/hold_shift.def
