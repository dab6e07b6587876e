# Clock tree, trunk rule, timing repair at both corners and legalization
source [file join [file dirname [info script]] settings.tcl]

set stage_input $build_dir/scan_stitch.odb
set clock_tree_built 0
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl
apply_padding

set block [ord::get_db_block]

proc register_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]}
}
proc macro_clock_pin {iterm} {
  expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {clk rclk wclk}}
}
proc clock_repeater {inst} { regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName] }
proc output_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}

# SRAM clock pins
# Each SRAM clock pin has a clock gate of its own in the wrapper, which drives that pin alone. The
# gate's clock input is taken off its net while the tree is built, because the builder would give
# the gates a tree of their own, clocked well ahead of the registers that read and write the SRAMs.
# A pin without such a gate is taken off instead.
proc clock_gate_cell {inst} { regexp {^ICG} [[$inst getMaster] getName] }
proc input_pin {inst name} {
  foreach iterm [$inst getITerms] { if {[[$iterm getMTerm] getName] eq $name} { return $iterm } }
  error "cts: [$inst getName] has no pin $name"
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![macro_clock_pin $iterm] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
    set loads [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
    set gate ""
    if {[llength $drivers] == 1 && [llength $loads] == 1 && [clock_gate_cell [[lindex $drivers 0] getInst]]} {
      set gate [[lindex $drivers 0] getInst]
    }
    if {$gate ne ""} {
      set held [input_pin $gate CLK]
    } else {
      set held $iterm
    }
    lappend macro_clocks [list $iterm $held [$held getNet] $gate]
    $held disconnect
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins held off the tree, [llength [lmap entry $macro_clocks { expr {[lindex $entry 3] ne "" ? 1 : [continue]} }]] of them through their gates"

# Tree
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_size $clock_sink_cluster -apply_ndr none
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] clock tree cells"

# Spares are held from here on: flops dont_touch, every spare fixed in its legalized place. The tree
# builder needed the flops free, and timing repair otherwise resizes, swaps and even moves them away
# from their islands (a clk_smem spare went 10 um).
set spare_cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[string match spare_*_sdfh* [$inst getName]]} { $inst setDoNotTouch 1 }
  $inst setPlacementStatus FIRM
  incr spare_cells
}
puts "cts: $spare_cells spare cells held in place"

# SRAM clock pins back on the tree, at the depth of the registers
# Each goes on the net that feeds the nearest register leaf below its own root, so its gate (or a
# buffer where it has none) stands where that leaf's buffer stands. The gate is placed beside the
# pin and sized up, because a pin loads 25 fF, as much as a whole register leaf.
set index 0
foreach entry $macro_clocks {
  lassign $entry macro_pin held root gate
  set pin_name "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set best ""
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[register_clock_pin $load]} { set drives_registers 1; continue }
      if {[clock_repeater [$load getInst]]} { lappend pending [output_net [$load getInst]] }
    }
    if {!$drives_registers} continue
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq "" || ![clock_repeater [$driver getInst]]} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
  }
  if {$best eq ""} { error "cts: no register leaf below [$root getName] for $pin_name" }
  set leaf_cell [[lindex $best 1] getInst]
  set parent [[lindex [lmap iterm [$leaf_cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    set master [$gate getMaster]
    $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    $held connect $parent
    puts "cts: $pin_name gated by [$gate getName] beside [$leaf_cell getName] on [$parent getName]"
  } else {
    set master [[ord::get_db] findMaster $macro_clock_cell]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] connect $parent
    [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
    $macro_pin connect $net
    puts "cts: $pin_name clocked by clkbuf_macro_$index beside [$leaf_cell getName] on [$parent getName]"
    incr index
  }
}

# Trunk rule: every clock net above the leaf level, from the ports down through repeaters and gates
set pending [list [[$block findBTerm clk_srch] getNet] [[$block findBTerm clk_smem] getNet]]
set trunks 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set leaf 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {[register_clock_pin $load] || [macro_clock_pin $load]} { set leaf 1; continue }
    set next [output_net [$load getInst]]
    if {$next ne "NULL"} { lappend pending $next }
  }
  if {!$leaf} {
    assign_ndr -ndr $clock_ndr -net [$net getName]
    incr trunks
  }
}
puts "cts: $clock_ndr on $trunks trunk nets"

# Constraints again with the tree built, so that port delays follow the mean register arrival
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
stage_report cts_tree

# Timing repair, setup at the slow corner and hold at both
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "cts: repair added $setup_cells cells for setup and [expr {[llength [$block getInsts]] - $cells_before}] for hold"

apply_padding
detailed_placement
check_placement

estimate_parasitics -placement
stage_report cts

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
