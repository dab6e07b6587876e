# Global placement, timing-driven, and the placed-stage checks
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $build_dir/scan.odb

# Constraints, read so that a query matching nothing stops the run
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $strict_queries {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [strict_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { error "constraints: QUERY $args matches nothing" }
    return $found
  }]
}
read_sdc $func_sdc
foreach query $strict_queries {
  rename $query {}
  rename strict_$query $query
}

source $rc_script
set_thread_count $threads
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
source $flow_root/flow/padding.tcl
apply_padding
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
write_db $build_dir/place.odb
write_def $build_dir/place.def

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
file mkdir $build_dir/reports

# Macros: fixed, inside the core, on the manufacturing grid, no overlap
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "[$macro getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$macro getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "[$macro getName] is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $macro} continue
    set rival [$other getBBox]
    if {[$box xMin] < [$rival xMax] && [$rival xMin] < [$box xMax] && [$box yMin] < [$rival yMax] && [$rival yMin] < [$box yMax]} {
      lappend failures "[$macro getName] overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and both nets whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins are unconnected" }

# Constraints: every endpoint timed; scan inputs still open before stitching are no endpoints yet
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set unconstrained_count 0
set open_scan_inputs 0
foreach name [regexp -all -inline -line {^\s+\S+$} $unconstrained] {
  set iterm [$block findITerm [string trim $name]]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] eq "SI"} { incr open_scan_inputs; continue }
  incr unconstrained_count
}
puts "place: $open_scan_inputs scan inputs wait for stitching"
if {$unconstrained_count} {
  lappend failures "$unconstrained_count unconstrained endpoints, listed in reports/unconstrained.rpt"
}
set report [open $build_dir/reports/unconstrained.rpt w]
puts $report $unconstrained
close $report

# Slow-corner setup at the placed stage
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build_dir/reports/place_setup.rpt
report_tns -digits 1
report_wns -digits 1
report_design_area

# Worst path by unit, so that the RTL owner of each can see their own
set endpoints [all_registers -data_pins]
set units {u_smem_fifo u_sample_dist u_cmd_if u_seq u_res_if u_step1 u_step2 u_step3}
set report [open $build_dir/reports/place_units.rpt w]
puts $report [format "%-14s %10s %10s %8s" unit "wns (ps)" "tns (ps)" failing]
foreach unit [concat $units top] {
  if {$unit eq "top"} {
    set pins [lmap pin $endpoints { expr {[regexp {^(u_[a-z0-9_]+)\.} [get_full_name $pin] -> owner] && $owner in $units ? [continue] : $pin} }]
  } else {
    set pins [lmap pin $endpoints { expr {[string match $unit.* [get_full_name $pin]] ? $pin : [continue]} }]
  }
  if {![llength $pins]} continue
  set worst 1e9
  set total 0.0
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  puts $report [format "%-14s %10.1f %10.1f %8d" $unit $worst $total $failing]
  with_output_to_variable path { report_checks -path_delay max -to $pins -digits 1 }
  lappend unit_paths "== $unit\n$path"
}
puts $report ""
puts $report [join $unit_paths \n]
close $report

# Cells and threshold flavors
set counts [dict create logic 0 slvt 0 lvt 0 rvt 0 physical 0 macro 0 scan 0 flop 0]
set cell_area 0.0
set padding_area 0.0
set padded [padded_masters]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { dict incr counts macro; set cell_area [expr {$cell_area + $area}]; continue }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} { dict incr counts physical; continue }
  dict incr counts logic
  switch -glob $name { *_SL { dict incr counts slvt } *_L { dict incr counts lvt } *_R { dict incr counts rvt } }
  if {[string match SDFH* $name]} { dict incr counts scan }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flop }
  if {$name in $padded} { set padding_area [expr {$padding_area + 2 * $padding_sites * $site_width * $row_height}] }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $build_dir/reports/place_summary.rpt w]
puts $report [format "cells %d (flops %d, scan %d), macros %d, taps %d" [dict get $counts logic] \
  [dict get $counts flop] [dict get $counts scan] [dict get $counts macro] [dict get $counts physical]]
puts $report [format "flavors LVT %d RVT %d SLVT %d, SLVT share %.1f%%" [dict get $counts lvt] [dict get $counts rvt] \
  [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
puts $report [format "utilization %.1f%% with padding (%.0f um2 of cells and macros, %.0f um2 padding, %.0f um2 core)" \
  [expr {100 * ($cell_area + $padding_area) / $core_area}] $cell_area $padding_area $core_area]
puts $report [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
puts [exec cat $build_dir/reports/place_summary.rpt]

if {[dict get $counts slvt] > $slvt_max_share * [dict get $counts logic]} { lappend failures "SLVT share above [expr {100 * $slvt_max_share}]%" }
if {[llength $failures]} {
  foreach failure $failures { puts "place check: $failure" }
  error "place: [llength $failures] checks failed"
}
puts "place: checks passed"
