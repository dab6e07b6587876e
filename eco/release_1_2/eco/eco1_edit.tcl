# ECO 1 on the routed release database: the changed registers' cones from the new netlist, the new
# flops on the clock tree and the scan chains, placement among locked start cells, repair, routing
source [file join [file dirname [info script]] .. flow settings.tcl]

# The release's build folder holds the start; this stage writes into its own build folder
set start_dir $::env(ECO_START_DIR)
set stage_input $start_dir/final/$design.odb
set clock_tree_built 1
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl
read_spef $start_dir/final/$design.spef

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
file mkdir $build_dir/reports $build_dir/final
stage_report eco1_start

source $build_dir/cones.tcl
source $flow_root/eco/eco1_common.tcl

# Start cells
remove_fillers
set start_cells {}
set channel [open $build_dir/reports/eco1_start_cells.txt w]
foreach inst [$block getInsts] {
  set record [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  dict set start_cells [$inst getName] $record
  puts $channel [list [$inst getName] {*}$record]
}
close $channel
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
global_route -start_incremental

# Helpers for the edit
set touched {}
set added {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco1: no instance $name in the start database" }
  return $inst
}

proc net_of {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
      return $net
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1: $name/$pin has no net" }
      return [$iterm getNet]
    }
    default { error "eco1: reference $reference is not read" }
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

proc make_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco1: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "eco1: instance $name exists already" }
  dict set ::added $name 1
  return $inst
}

# Combinational cells of the cones
foreach record $eco_records {
  if {[lindex $record 0] ne "cell"} continue
  lassign $record kind name master connections
  set inst [make_inst $master $name]
  foreach connection $connections {
    connect $inst [lindex $connection 0] [net_of [lrange $connection 1 end]]
  }
}

# New registers as scan flops; clock, scan enable and scan input follow once they have a place
set new_registers {}
foreach record $eco_records {
  if {[lindex $record 0] ne "register"} continue
  lassign $record kind name master connections
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} { error "eco1: no scan flop for $master" }
  # The database keeps bus brackets in instance names escaped, as the netlist reader left them
  set name [string map {[ \\[ ] \\]} $name]
  set inst [make_inst SDFHx${drive}_ASAP7_75t_$flavor $name]
  foreach connection $connections {
    lassign $connection pin kind
    if {$kind eq "clock"} {
      dict set new_registers $name [lindex $connection 2]
    } else {
      connect $inst $pin [net_of [lrange $connection 1 end]]
    }
  }
}

# Changed registers take their new cones; the old cones' nets are kept for the sweep
set old_nets {}
foreach record $eco_records {
  if {[lindex $record 0] ne "root"} continue
  lassign $record kind name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  connect [find_inst $name] $pin [net_of $reference]
}

# Dead gates
# A cell of an old cone whose outputs reach nothing goes, and then its own drivers are looked at.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  return [expr {![regexp {^(S?DFF|DLL|DHL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set removed {}
set work [lmap net $old_nets { $net getName }]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && $driver eq ""} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  if {$loads || ![is_logic $driver] || [dict exists $added [$driver getName]]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
  }
  if {$busy} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial] || [$iterm isOutputSignal]} continue
    lappend work [$input getName]
    touch $input
  }
  dict set removed [$driver getName] [[$driver getMaster] getName]
  odb::dbInst_destroy $driver
  lappend work [$net getName]
}
puts "eco1: [dict size $added] cells added, [dict size $removed] dead cells removed"

# First places
# Each new cell starts on the registers whose new cones hold it, and a new register on the registers
# that read it. Rounds of moves to the mean of each cell's drivers and loads then draw the cones out
# between their inputs and their registers, and detailed placement finds free sites nearby.
set homes {}
foreach record $eco_records {
  if {[lindex $record 0] in {cell register}} { dict set homes [lindex $record 1] [lindex $record 4] }
}
set core [$block getCoreArea]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_to_mean {inst places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set core $::core
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x / [llength $places]) - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y / [llength $places]) - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

dict for {name registers} $homes {
  set places {}
  foreach register $registers {
    set home [$block findInst $register]
    if {$home ne "NULL" && ![dict exists $added [$home getName]]} { lappend places [centre $home] }
  }
  if {![llength $places]} { error "eco1: $name has no placed register to start from" }
  move_to_mean [$block findInst $name] $places
}

for {set round 0} {$round < 12} {incr round} {
  foreach name [dict keys $added] {
    set inst [$block findInst $name]
    set places {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ([$iterm isOutputSignal] || [$other isOutputSignal])} {
          lappend places [centre [$other getInst]]
        }
      }
    }
    if {[llength $places]} { move_to_mean $inst $places }
  }
}

# Clock and scan enable of the new flops
# Each new flop hangs on the nearest leaf of its own clock's tree, below no clock gate, and on the
# nearest scan enable buffer.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc nearest_driver {nets inst} {
  set best ""
  set best_distance 0
  lassign [$inst getLocation] x y
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
  }
  return $best
}

set leaf_nets {}
set enable_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clknet_leaf_* $name]} {
    dict lappend leaf_nets [clock_root $net] $net
  } elseif {[string match scan_enable_* $name]} {
    set driver_master ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver_master [[[$iterm getInst] getMaster] getName] } }
    if {$driver_master eq $scan_enable_cell} { lappend enable_nets $net }
  }
}
dict for {name clock} $new_registers {
  set inst [$block findInst $name]
  if {![dict exists $leaf_nets $clock]} { error "eco1: no leaf of the $clock tree outside the clock gates" }
  connect $inst CLK [nearest_driver [dict get $leaf_nets $clock] $inst]
  connect $inst SE [nearest_driver $enable_nets $inst]
}

# Scan chains
# A chain runs from scan_in[i] through the SI pins of scan flops and the D pins of lockup latches,
# with buffers between them from hold repair, to scan_out[i].
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc chain_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
          lappend found [list latch $inst]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} { error "eco1: a scan net reaches [llength $found] chain elements: $found" }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "eco1: [$inst getName] drives nothing"
}

proc walk_chains {} {
  set chains {}
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set elements {}
    while 1 {
      set element [chain_next $net]
      if {[lindex $element 0] eq "port"} {
        if {[lindex $element 1] ne "scan_out\[$index\]"} { error "eco1: chain $index ends at [lindex $element 1]" }
        break
      }
      lappend elements $element
      set net [output_net [lindex $element 1]]
    }
    lappend chains $elements
  }
  return $chains
}

proc flop_clock {inst} {
  return [clock_root_through_gates [[$inst findITerm CLK] getNet]]
}

# Clock port of a sink, through buffers and clock gates
proc clock_root_through_gates {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# Each new flop goes in front of the nearest scan flop of its own clock whose chain predecessor is a
# scan flop of that clock too, so no lockup latch is needed. A chain takes at most eight new flops,
# which keeps the chains within 1% of each other.
set chains [walk_chains]
set before_lengths [lmap chain $chains { llength [lsearch -all -index 0 $chain flop] }]
set chain_added [lrepeat $scan_chain_count 0]
dict for {name clock} $new_registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    if {[lindex $chain_added $index] >= 8} continue
    set chain [lindex $chains $index]
    for {set position 1} {$position < [llength $chain]} {incr position} {
      lassign [lindex $chain $position] kind candidate
      lassign [lindex $chain [expr {$position - 1}]] previous_kind previous
      if {$kind ne "flop" || $previous_kind ne "flop" || [dict exists $added [$candidate getName]]} continue
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best ne "" && $distance >= $best_distance} continue
      if {[flop_clock $candidate] ne $clock || [flop_clock $previous] ne $clock} continue
      set best [list $index $position $candidate]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco1: no place on a scan chain for $name" }
  lassign $best index position candidate
  set scan_input [$candidate findITerm SI]
  set chain_net [$scan_input getNet]
  connect $inst SI $chain_net
  connect $candidate SI [output_net $inst]
  lset chain_added $index [expr {[lindex $chain_added $index] + 1}]
  set chains [lreplace $chains $index $index [linsert [lindex $chains $index] $position [list flop $inst]]]
  puts [format "eco1: %s joins chain %d ahead of %s (%.1f um away)" $name $index [$candidate getName] [expr {double($best_distance) / $dbu}]]
}

# Chain report of the edited chains, in the stitch stage's format
set chains [walk_chains]
set lengths {}
set lockups 0
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-5s %6s %6s  %-60s %-60s %s" chain length smem "first flop" "last flop" lockup]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [lindex $chains $index]
  set flops [lmap element $chain { expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]} }]
  set latches [lmap element $chain { expr {[lindex $element 0] eq "latch" ? [[lindex $element 1] getName] : [continue]} }]
  set smem [llength [lmap flop $flops { expr {[flop_clock $flop] eq "clk_smem" ? 1 : [continue]} }]]
  if {[llength $flops] != [lindex $before_lengths $index] + [lindex $chain_added $index]} {
    error "eco1: chain $index has [llength $flops] flops after the edit"
  }
  lappend lengths [llength $flops]
  incr lockups [llength $latches]
  puts $report [format "%-5d %6d %6d  %-60s %-60s %s" $index [llength $flops] $smem [[lindex $flops 0] getName] \
    [[lindex $flops end] getName] [expr {[llength $latches] ? [join $latches ,] : "-"}]]
}
puts $report [format "\n%d chains of %d to %d flops, %d lockup latches" $scan_chain_count \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups]
close $report
puts [exec cat $build_dir/reports/scan_chains.rpt]

# Legal places for the new cells
lock_start_cells LOCKED
place_new_cells
global_route -end_incremental -allow_congestion

# Repair in functional mode, on parasitics estimated from the global routes
# Start cells are dont_touch, so repair adds buffers and sizes new cells only. Hold is repaired only
# where it misses a margin below the release's least hold slack at sign-off (13 ps at the fast
# corner), so that the start paths, which the estimates see a little worse than extraction, are left
# alone.
estimate_parasitics -global_routing
stage_report eco1_edited
hold_start_cells
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
puts "eco1: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
place_new_cells
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
stage_report eco1_repaired

# What the edit touched, for the routing stage and the run record
set channel [open $build_dir/reports/eco1_edit_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $build_dir/reports/eco1_removed.txt w]
dict for {name master} $removed { puts $channel [list $name $master] }
close $channel

lock_start_cells PLACED
write_db $build_dir/eco1_edit.odb
