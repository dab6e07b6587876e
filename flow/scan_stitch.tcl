# Scan stitching by location, scan enable tree, port buffers and design repair
source [file join [file dirname [info script]] settings.tcl]

set stage_input $build_dir/spares.odb
set clock_tree_built 0
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: columns of scan_column_width from west to east, up one column and down the next
proc serpentine {items centre_of} {
  set width [expr {round($::scan_column_width * $::dbu)}]
  set keyed {}
  foreach item $items {
    lassign [{*}$centre_of $item] x y
    set column [expr {$x / $width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $x $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock domain
# A flop's domain is the clock port at the root of its clock net, found through the clock gates.
proc clock_root_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return $net }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} { return $net }
    set net [$clock_pin getNet]
  }
}

set smem_net [[$block findBTerm clk_smem] getNet]
set flops {}
set smem_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  if {[clock_root_net [[$inst findITerm CLK] getNet]] eq $smem_net} { dict set smem_flops $inst 1 }
}
set flops [serpentine $flops inst_centre]
puts "scan: [llength $flops] scan flops, [dict size $smem_flops] of them on clk_smem"

# Chains: equal slices of the serpentine, with each slice's clk_smem flops moved to its front. The chain
# then passes from clk_smem to clk_srch at most once, behind one lockup latch, and scan_in, which is timed
# against clk_srch, meets the earlier clk_smem tree first.
proc synchronizer_first_stage {inst} { string match {u_*sync*.stages\[0\]*} [string map {\\ {}} [$inst getName]] }
set chains {}
set count [llength $flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $count / $scan_chain_count}]
  set last [expr {($chain + 1) * $count / $scan_chain_count - 1}]
  set slice [lrange $flops $first $last]
  set smem_part [lmap inst $slice { expr {[dict exists $smem_flops $inst] ? $inst : [continue]} }]
  set srch_part [lmap inst $slice { expr {[dict exists $smem_flops $inst] ? [continue] : $inst} }]
  set ordered [concat $smem_part $srch_part]

  # A synchronizer's first stage may sit inside a chain but at neither end
  foreach end {0 end} step {1 -1} {
    set index [expr {$end eq "0" ? 0 : [llength $ordered] - 1}]
    set swap $index
    while {[synchronizer_first_stage [lindex $ordered $swap]] ||
           ([dict exists $smem_flops [lindex $ordered $swap]] != [dict exists $smem_flops [lindex $ordered $index]])} {
      incr swap $step
      if {$swap < 0 || $swap >= [llength $ordered]} { error "scan: chain $chain has no flop to end on" }
    }
    if {$swap != $index} {
      set held [lindex $ordered $index]
      lset ordered $index [lindex $ordered $swap]
      lset ordered $swap $held
    }
  }
  # Nor just ahead of the lockup latch, which its output would then feed
  set boundary [expr {[llength $smem_part] - 1}]
  if {$boundary > 0 && [llength $srch_part] && [synchronizer_first_stage [lindex $ordered $boundary]]} {
    set swap [expr {$boundary - 1}]
    while {$swap > 0 && [synchronizer_first_stage [lindex $ordered $swap]]} { incr swap -1 }
    if {$swap == 0} { error "scan: chain $chain has no clk_smem flop to stand ahead of its lockup latch" }
    set held [lindex $ordered $boundary]
    lset ordered $boundary [lindex $ordered $swap]
    lset ordered $swap $held
  }
  lappend chains [list $ordered [llength $smem_part]]
}

# Old scan enable repeaters from placement: their sinks go back onto the port net before the tree is built.
# Placement used inverter pairs too, so every sink must sit behind an even number of inverters.
set scan_enable [[$block findBTerm scan_en] getNet]
set pending [list $scan_enable 0]
set enable_sinks {}
set repeaters {}
set dead_nets {}
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master kind]} {
      set output [lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0]
      lappend pending [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      lappend dead_nets [$output getNet]
      lappend repeaters $inst
    } elseif {$inverted} {
      error "scan: [$inst getName] reads scan_en inverted"
    } else {
      lappend enable_sinks $iterm
    }
  }
}
foreach inst $repeaters { odb::dbInst_destroy $inst }
foreach net $dead_nets { odb::dbNet_destroy $net }
foreach iterm $enable_sinks { $iterm connect $scan_enable }
puts "scan: [llength $repeaters] placement repeaters removed from scan_en, [llength $enable_sinks] enable pins"

# Stitching
set lockups {}
set lengths {}
set report_lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [lindex $chains $chain] ordered smem_count
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set chain_lockup ""
  foreach inst $ordered {
    if {$position == $smem_count && $smem_count > 0} {
      # Lockup latch: transparent while clk_smem is low, so the clk_srch flop behind it sees the
      # shifted bit half a cycle later than the clk_smem flop launched it.
      lassign [inst_centre $inst] x y
      set chain_lockup [new_cell $lockup_cell scan_lockup_$chain $x $y]
      [$chain_lockup findITerm CLK] connect $smem_net
      [$chain_lockup findITerm D] connect $net
      set net [new_net scan_lockup_${chain}_q]
      [$chain_lockup findITerm Q] connect $net
      lappend lockups $chain_lockup
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [new_net scan_chain_${chain}_$position]
      $output connect $net
    }
    incr position
  }

  # scan_out was tied low in the RTL through a port buffer, which now takes the chain's last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [lindex [lmap iterm [$port_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set port_cell [$driver getInst]
  [lindex [lmap iterm [$port_cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] connect $net
  lassign [port_location "scan_out\[$chain\]"] x y
  $port_cell setLocation [expr {[$core xMin] + 2 * $dbu}] $y

  lappend lengths [llength $ordered]
  lappend report_lines [format "%-5d %6d %6d  %-60s %-60s %s" $chain [llength $ordered] $smem_count \
    [string map {\\ {}} [[lindex $ordered 0] getName]] [string map {\\ {}} [[lindex $ordered end] getName]] \
    [expr {$chain_lockup eq "" ? "-" : [$chain_lockup getName]}]]
}

# Scan enable tree: sinks in serpentine order, a buffer for each run of neighbours, level by level
proc enable_sink_centre {iterm} { inst_centre [$iterm getInst] }
set level_sinks [serpentine $enable_sinks enable_sink_centre]
set fanout $scan_enable_leaf_fanout
set level 0
set tree_cells 0
while {[llength $level_sinks] > $fanout} {
  set next_sinks {}
  for {set first 0} {$first < [llength $level_sinks]} {incr first $fanout} {
    set group [lrange $level_sinks $first [expr {$first + $fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [llength $next_sinks]
    set cell [new_cell $scan_enable_cell scan_enable_buffer_${level}_$index \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [new_net scan_enable_${level}_$index]
    [$cell findITerm Y] connect $net
    foreach iterm $group { $iterm connect $net }
    [$cell findITerm A] connect $scan_enable
    lappend next_sinks [$cell findITerm A]
    incr tree_cells
  }
  set level_sinks $next_sinks
  set fanout $scan_enable_branch_fanout
  incr level
}
puts "scan: scan enable tree of $tree_cells buffers in $level levels"

# Report
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-5s %6s %6s  %-60s %-60s %s" chain length smem "first flop" "last flop" lockup]
puts $report [join $report_lines \n]
puts $report [format "\n%d chains of %d to %d flops, %d lockup latches" $scan_chain_count \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength $lockups]]
close $report
puts [exec cat $build_dir/reports/scan_chains.rpt]

# Port buffers and design repair
buffer_ports
apply_padding
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
stage_report scan_stitch

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
