# Timing ECO on the routed database: repair what extraction shows, reroute the touched nets, refill
source [file join [file dirname [info script]] settings.tcl]

# A round runs in the functional mode, or in scan shift (ECO_MODE=shift) for hold alone. Shift times
# clk_smem and clk_srch together, so the FIFO's crossings get a hold check there that the functional
# rounds never see, and routing can take a path that met it after the tree below zero.
set sdc_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set stage [expr {$sdc_mode eq "func" ? "eco" : "eco_$sdc_mode"}]

set final_dir $build_dir/final
set stage_input $final_dir/$design.odb
set clock_tree_built 1
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl
read_spef $final_dir/$design.spef

set block [ord::get_db_block]
set before [stage_report ${stage}_before]
set setup_left [expr {$sdc_mode eq "func" && [dict get $before setup_wns_slow] < 0}]
set hold_left [expr {min([dict get $before hold_wns_slow], [dict get $before hold_wns_fast]) < 0}]

if {!$setup_left && !$hold_left} {
  puts "$stage: nothing left to repair"
} else {
  # Every cell as it stands, so the nets of new, resized and moved cells can be found afterwards
  set standing {}
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
  global_route -start_incremental
  if {$setup_left} { repair_timing -setup -setup_margin $setup_margin }
  if {$hold_left} { repair_timing -hold -hold_margin $eco_hold_margin }
  apply_padding
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "$stage: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion

  set_thread_count $route_threads
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1

  source $flow_root/flow/trunk_layers.tcl
  if {[trunk_wire_off_layers $build_dir/reports/${stage}_clock_layers.rpt] > 0} {
    error "$stage: clock trunks run off $clock_layers, see reports/${stage}_clock_layers.rpt"
  }

  filler_placement $filler_cells
  global_connect
  check_placement

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $final_dir/$design.spef
  read_spef $final_dir/$design.spef
}

# The final files are written in either case, so the stage always leaves its outputs
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $filler_cells $final_dir/$design.v
stage_report $stage
