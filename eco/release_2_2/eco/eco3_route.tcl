# ECO 3 routing: the changed nets alone, in a scratch session on the edit's DEF
# The router moves neighbouring wires and clock trunks when it repairs, and a fixed wire type does not
# stop it. So here every other net becomes a special net whose wires and vias are special shapes, which
# the router only routes around. The routed nets are then written out, and the splice step puts their
# wiring into the edit's DEF, where every other net keeps its release 2.1 wiring unchanged.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] eco3_settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/eco3_edit.def
set block [ord::get_db_block]
set_thread_count $route_threads

set channel [open $build_dir/reports/eco3_nets.txt]
set changed {}
foreach name [split [string trim [read $channel]] \n] { dict set changed $name 1 }
close $channel

# Held nets as special shapes
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set origin [$via getBBox]
        set x [expr {[$box xMin] - [$origin xMin]}]
        set y [expr {[$box yMin] - [$origin yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco3: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# Routing on the layers of the change
set_routing_layers -signal $eco3_bottom_layer-$eco3_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Global routing writes the congestion report only where it leaves overflow, and then the stage stops
# before detailed routing
file delete $build_dir/reports/eco3_congestion.rpt
global_route -guide_file $build_dir/eco3_route.guide -congestion_report_file $build_dir/reports/eco3_congestion.rpt
if {[file exists $build_dir/reports/eco3_congestion.rpt]} {
  error "eco3: global routing left overflow, see reports/eco3_congestion.rpt"
}
puts "eco3: global routing without overflow"
detailed_route -bottom_routing_layer $eco3_bottom_layer -top_routing_layer $eco3_top_layer \
  -output_drc $build_dir/reports/eco3_route_drc.rpt -verbose 1
set channel [open $build_dir/reports/eco3_route_drc.rpt]
set router_violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco3: $router_violations router violations"

# Wiring of the changed nets, for the splice
set lengths [open $build_dir/reports/eco3_net_lengths.rpt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "eco3: $name was not routed" }
  puts $lengths [format "%-24s %8.3f um" $name [expr {[$wire getLength] / 1000.0}]]
}
close $lengths
write_def $build_dir/eco3_route.def

if {$router_violations} { error "eco3: $router_violations router violations, see reports/eco3_route_drc.rpt" }
