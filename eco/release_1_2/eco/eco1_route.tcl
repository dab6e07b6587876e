# Routing of the ECO: the touched nets again, fill, final files and parasitics
source [file join [file dirname [info script]] .. flow settings.tcl]

set stage_input $build_dir/eco1_hold_shift.odb
set clock_tree_built 1
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl
source $flow_root/eco/eco1_common.tcl

set block [ord::get_db_block]
read_start_cells $build_dir/reports/eco1_start_cells.txt
set touched {}
set channel [open $build_dir/reports/eco1_edit_nets.txt]
foreach name [split [string trim [read $channel]] \n] { dict set touched $name 1 }
close $channel
set removed {}
set channel [open $build_dir/reports/eco1_removed.txt]
while {[gets $channel line] >= 0} { dict set removed {*}$line }
close $channel

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}

# Cells that moved or changed size, and the nets of every changed cell
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    dict set added $name 1
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} { dict set resized $name $master }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} { dict set moved $name 1 }
  if {[dict exists $resized $name] || [dict exists $moved $name]} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}

# Cell lists for the sign-off configuration and the run record
set channel [open $build_dir/reports/eco1_cells.rpt w]
foreach name [lsort [dict keys $added]] { puts $channel "added $name [[[$block findInst $name] getMaster] getName]" }
dict for {name master} $removed { puts $channel "removed $name $master" }
dict for {name master} $resized { puts $channel "resized $name $master [[[$block findInst $name] getMaster] getName]" }
foreach name [dict keys $moved] { puts $channel "moved $name" }
close $channel
puts "eco1: [dict size $added] cells added, [dict size $removed] removed, [dict size $resized] resized, [dict size $moved] moved"

# Incremental routing of the touched nets
# The router's own settings, such as holding the trunks to the clock layers, come from the make include
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
global_route -start_incremental
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco1: $rerouted nets routed again"
set channel [open $build_dir/reports/eco1_nets.rpt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

global_route -end_incremental -allow_congestion
set_thread_count $route_threads
# A further call goes on from the violations that a call leaves
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $build_dir/reports/eco1_drc.rpt -verbose 1
  set channel [open $build_dir/reports/eco1_drc.rpt]
  set router_violations [regexp -all {violation type} [read $channel]]
  close $channel
  puts "eco1: $router_violations router violations left after detailed routing call $call"
  if {!$router_violations} break
}

source $flow_root/flow/trunk_layers.tcl
set off_layers [trunk_wire_off_layers $build_dir/reports/eco1_clock_layers.rpt]

# Filler, final files, parasitics
filler_placement $filler_cells
global_connect
check_placement

set final_dir $build_dir/final
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $filler_cells $final_dir/$design.v
set arguments [list --def $final_dir/$design.def --top $design --layers $klayout_technology --out $final_dir/$design.gds \
  --allow-empty {fake(ram|regfile).*}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { lappend arguments --lef $lef }
foreach gds $cell_gds_files { lappend arguments --gds $gds }
set channel [open $final_dir/merge_gds.args w]
puts $channel [join $arguments \n]
close $channel

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
stage_report eco1

if {$off_layers > 0} { error "eco1: clock trunks run off $clock_layers, see reports/eco1_clock_layers.rpt" }
if {$router_violations} { error "eco1: $router_violations router violations, see reports/eco1_drc.rpt" }
