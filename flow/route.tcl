# Global route with repair, then detailed route and antenna check
source [file join [file dirname [info script]] settings.tcl]

set stage_input $build_dir/hold_shift.odb
set clock_tree_built 1
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl
apply_padding

set block [ord::get_db_block]
file mkdir $build_dir/reports

# Die margin along the macros
# The strip between a macro that sits on the core edge and the die edge is the only low-layer way past
# that macro, and the router crowded it with the buses from the profile channel (overflow below
# u_profile1 and u_profile2). Blockages on the layers that the macros block send those nets over the
# macros on M6. The upper layers stay open, because the power straps cross the margin there.
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set margin_layers [lmap name $macro_blocked_layers { $tech findLayer $name }]
# A strip stops a micron short of the macro's corners, which leaves the corner pins their way in
set near [expr {round($row_height * [$block getDefUnits])}]
set inset [expr {[$block getDefUnits]}]
set margins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set strips {}
  set x0 [expr {[$box xMin] + $inset}]
  set x1 [expr {[$box xMax] - $inset}]
  set y0 [expr {[$box yMin] + $inset}]
  set y1 [expr {[$box yMax] - $inset}]
  if {[$box yMin] - [$core yMin] < $near} { lappend strips [list $x0 [$die yMin] $x1 [$box yMin]] }
  if {[$core yMax] - [$box yMax] < $near} { lappend strips [list $x0 [$box yMax] $x1 [$die yMax]] }
  if {[$box xMin] - [$core xMin] < $near} { lappend strips [list [$die xMin] $y0 [$box xMin] $y1] }
  if {[$core xMax] - [$box xMax] < $near} { lappend strips [list [$box xMax] $y0 [$die xMax] $y1] }
  foreach strip $strips {
    foreach layer $margin_layers { odb::dbObstruction_create $block $layer {*}$strip }
    incr margins
  }
}
puts "route: $margins die margin strips along macros blocked on $macro_blocked_layers"

# The router's own settings, such as holding the trunks to the clock layers, come from the make include
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }

# Global route
# The reserved M7 tracks are routing obstructions from the floorplan, and the clock trunks carry the
# double-spacing rule from the tree stage, so both are already in the capacity the router sees.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build_dir/reports/route_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion -verbose

estimate_parasitics -global_routing
stage_report global_route

# Repair on global-route parasitics, with the changed nets routed again
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
apply_padding
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
puts "route: repair at global route added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Second round on the rerouted nets
# The first round sizes and buffers against estimates from before the changed nets are routed again,
# and some of them come back longer, so the setup repair runs once more on their new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
apply_padding
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion

estimate_parasitics -global_routing
set figures [stage_report global_route_repaired]
write_db $build_dir/global_route.odb
write_def $build_dir/global_route.def

# Detailed routing starts only on a clean global route that nearly meets setup
# The router writes the congestion report only when overflow is left
if {[file exists $congestion_report] && [file size $congestion_report]} { error "route: global route left overflow, see $congestion_report" }
if {[dict get $figures setup_wns_slow] < $route_setup_floor} {
  error "route: setup WNS [dict get $figures setup_wns_slow] ps at global route, below the $route_setup_floor ps floor"
}

set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
set channel [open $build_dir/reports/route_drc.rpt]
set router_violations [regexp -all {violation type} [read $channel]]
close $channel
puts "route: $router_violations router violations left"

# Antennas
# The kit's technology LEF carries no antenna rules and its library no diode cell, so this check can
# only find nothing. It stays in the flow so that a kit with rules is checked.
set antenna_count [check_antennas -report_file $build_dir/reports/route_antenna.rpt]
puts "route: $antenna_count antenna violations"
if {$antenna_count} { error "route: $antenna_count antenna violations and no diode cell to repair them" }

# Clock trunks on M5 and M6
source $flow_root/flow/trunk_layers.tcl
set off_layers [trunk_wire_off_layers $build_dir/reports/route_clock_layers.rpt]
puts [exec head -1 $build_dir/reports/route_clock_layers.rpt]

write_db $build_dir/route.odb
write_def $build_dir/route.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
stage_report route

if {$off_layers > 0} { error "route: clock trunks run off $clock_layers, see reports/route_clock_layers.rpt" }
if {$router_violations} { error "route: $router_violations router violations, see reports/route_drc.rpt" }
