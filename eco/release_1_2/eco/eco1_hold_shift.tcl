# Hold repair of the ECO in scan shift mode, where the new flops' scan paths are timed
source [file join [file dirname [info script]] .. flow settings.tcl]

set stage_input $build_dir/eco1_edit.odb
set clock_tree_built 1
set sdc_mode shift
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl
source $flow_root/eco/eco1_common.tcl

set block [ord::get_db_block]
read_start_cells $build_dir/reports/eco1_start_cells.txt
lock_start_cells LOCKED
hold_start_cells
# Nets that the edit left alone take the release's extracted parasitics; the new nets are timed
# without wires, which only shortens their paths and so keeps the hold check on the safe side.
read_spef $::env(ECO_START_DIR)/final/$design.spef
report_worst_slack -min -digits 1

global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
puts "eco1 hold shift: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
place_new_cells
global_route -end_incremental -allow_congestion
stage_report eco1_hold_shift_shift

lock_start_cells PLACED
write_db $build_dir/eco1_hold_shift.odb
