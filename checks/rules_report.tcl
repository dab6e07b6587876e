# Rule-compliance report of the routed database: reserved M7 tracks, clock trunk layers, padding
source [file join [file dirname [info script]] .. flow settings.tcl]

# Database
# RULES_DB names another database or DEF, such as an earlier stage or a damaged copy.
if {[info exists ::env(RULES_DB)]} {
  set database $::env(RULES_DB)
} else {
  set database ""
  foreach candidate [list $build_dir/final/$design.odb $build_dir/route.odb] {
    if {[file exists $candidate]} { set database $candidate; break }
  }
  if {$database eq ""} { error "rules report: no routed database ($build_dir/final/$design.odb or $build_dir/route.odb)" }
}
if {![file exists $database]} { error "rules report: $database does not exist" }

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc box_text {box} { return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])" }

set report_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "$flow_root/build/checks"}]
file mkdir $report_dir
set report [open $report_dir/rules_report.rpt w]
puts $report "Rule-compliance report of $database"
puts $report ""
set listed 20

# Via shapes by layer, cached per via
# A via shape is one cut with its two enclosures; each enclosure is judged on its own layer.
proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  set key $via
  if {![info exists ::via_cache($key)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::via_cache($key) $boxes
  }
  set origin [$shape getViaXY]
  set x [lindex $origin 0]
  set y [lindex $origin 1]
  return [lmap item $::via_cache($key) {
    lassign $item layer x0 y0 x1 y1
    list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
  }]
}

# Every routing shape of a net as {layer x0 y0 x1 y1 kind}, wires and special wires alike
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        foreach item [via_boxes $shape] { lappend shapes [concat $item via] }
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          set layer [$cut getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend shapes [list [$layer getName] [expr {[$cut xMin] + $x}] [expr {[$cut yMin] + $y}] \
            [expr {[$cut xMax] + $x}] [expr {[$cut yMax] + $y}] via]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
  }
  return $shapes
}

proc shape_text {item} {
  lassign $item layer x0 y0 x1 y1 kind
  return "$kind on $layer ([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

set signal_nets [lmap net [$block getNets] { expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net} }]

# Reserved M7 tracks
# The tracks are taken from the database's own grid for the layer, west to east from the die's west
# edge, and every group spans its first to its last track plus half a wire width on either side.
set layer [$tech findLayer $reserved_layer]
set die [$block getDieArea]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} { error "rules report: no $reserved_layer track grid in $database" }
set track_x [lsort -integer -unique [lmap x [$grid getGridX] {
  expr {$x < [$die xMin] || $x > [$die xMax] ? [continue] : $x} }]]
if {![llength $track_x]} { error "rules report: no vertical $reserved_layer tracks inside the die" }
set half [expr {[$layer getWidth] / 2}]
set spans {}
for {set first 0} {$first < [llength $track_x]} {incr first $reserved_period} {
  set last [expr {min($first + $reserved_group, [llength $track_x]) - 1}]
  lappend spans [list [expr {[lindex $track_x $first] - $half}] [expr {[lindex $track_x $last] + $half}]]
}
set reserved_tracks 0
foreach span $spans {
  lassign $span x0 x1
  incr reserved_tracks [llength [lmap x $track_x { expr {$x >= $x0 && $x <= $x1 ? $x : [continue]} }]]
}

# The spans are sorted, so a binary search finds the one at or west of a shape's east edge.
proc reserved_hit {x0 x1} {
  set low 0
  set high [expr {[llength $::spans] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $::spans $middle 0] < $x1} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  lassign [lindex $::spans $low] span_x0 span_x1
  return [expr {$x0 < $span_x1 && $x1 > $span_x0}]
}

set reserved_offenders {}
set reserved_count 0
set m7_shapes 0
foreach net $signal_nets {
  foreach item [net_shapes $net] {
    lassign $item name x0 y0 x1 y1
    if {$name ne $reserved_layer} continue
    incr m7_shapes
    if {[reserved_hit $x0 $x1]} {
      incr reserved_count
      if {[llength $reserved_offenders] < $listed} { lappend reserved_offenders "[$net getName]: [shape_text $item]" }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $reserved_layer} continue
        if {[reserved_hit [$box xMin] [$box xMax]]} {
          incr reserved_count
          if {[llength $reserved_offenders] < $listed} { lappend reserved_offenders "[$bterm getName]: pin [box_text $box]" }
        }
      }
    }
  }
}

puts $report "== Reserved $reserved_layer tracks"
puts $report "[llength $spans] groups of up to $reserved_group tracks every $reserved_period, $reserved_tracks of [llength $track_x] tracks reserved"
puts $report "$m7_shapes signal and clock shapes on $reserved_layer, $reserved_count on reserved tracks"
foreach line $reserved_offenders { puts $report "  $line" }
puts $report ""

# Clock trunks
# Starting at the clock ports, a net belongs to the tree when a port, buffer, inverter or clock gate on
# it drives it. It is a trunk when it drives another such cell, and a leaf when it reaches only
# registers and macros.
array set lib_kind {}
proc master_kind {master} {
  set name [$master getName]
  if {![info exists ::lib_kind($name)]} {
    set kind other
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell]} {
      set cell [lindex $cell 0]
      if {[get_property $cell is_clock_gate]} {
        set kind gate
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
      }
    }
    set ::lib_kind($name) $kind
  }
  return $::lib_kind($name)
}

set queue {}
foreach port {clk_srch clk_smem} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "rules report: clock port $port is missing or open" }
  lappend queue [$bterm getNet]
}
set tree_nets {}
set trunk_nets {}
array set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists seen($net)]} continue
  set seen($net) 1
  lappend tree_nets $net
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [master_kind [$inst getMaster]]
    if {$kind eq "other"} continue
    # Only the clock input of a gate carries the tree on, and its enable is data
    if {$kind eq "gate" && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  if {$trunk} { lappend trunk_nets $net }
}

# Pin access
# A trunk shape off M5 and M6 counts as pin access when it lies within pin_reach of a pin on the same
# net: the via stack and short stubs that take the trunk down to a buffer, gate or register pin. Any
# other shape off the trunk layers is a violation.
set pin_reach [expr {round(1.0 * $dbu)}]
set trunk_layers [split [string map {- " "} $clock_layers]]
set trunk_layers [list [lindex $trunk_layers 0] [lindex $trunk_layers end]]
set trunk_count 0
set trunk_shapes 0
set access_shapes 0
set trunk_offenders {}
set ndr_missing {}
foreach net $trunk_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
                       [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
                       [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
  set shapes [net_shapes $net]
  if {![llength $shapes]} {
    incr trunk_count
    if {[llength $trunk_offenders] < $listed} { lappend trunk_offenders "[$net getName]: no routing" }
  }
  foreach item $shapes {
    lassign $item name x0 y0 x1 y1
    incr trunk_shapes
    if {$name in $trunk_layers} continue
    set near 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} { set near 1; break }
    }
    if {$near} { incr access_shapes; continue }
    incr trunk_count
    if {[llength $trunk_offenders] < $listed} { lappend trunk_offenders "[$net getName]: [shape_text $item]" }
  }

  # Double spacing: the net's rule must at least double the layer's spacing on both trunk layers
  set rule [$net getNonDefaultRule]
  set spaced 1
  foreach name $trunk_layers {
    set trunk_layer [$tech findLayer $name]
    if {$rule eq "NULL" || [$rule getLayerRule $trunk_layer] eq "NULL" ||
        [[$rule getLayerRule $trunk_layer] getSpacing] < 2 * [$trunk_layer getSpacing]} { set spaced 0 }
  }
  if {!$spaced} { lappend ndr_missing [$net getName] }
}

puts $report "== Clock trunks"
puts $report "[llength $tree_nets] clock tree nets, [llength $trunk_nets] above the leaf level, $trunk_shapes shapes on them"
puts $report "$access_shapes shapes off [join $trunk_layers { and }] within [um $pin_reach] um of a pin (pin access), $trunk_count others"
foreach line $trunk_offenders { puts $report "  $line" }
puts $report "[llength $ndr_missing] trunk nets without a rule that doubles the spacing on [join $trunk_layers { and }]"
foreach name [lrange $ndr_missing 0 [expr {$listed - 1}]] { puts $report "  $name" }
puts $report ""

# Padding
# A combinational Liberty cell with padding_min_pins or more input and output pins needs padding_sites
# free sites on its west and east side in its row. Fill and decap cells (CORE SPACER) go into those
# sites after routing, so they do not count as neighbours; tap cells and logic do.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || ![$master isCore]} continue
    set cell [get_lib_cells -quiet */[$master getName]]
    if {![llength $cell]} continue
    set cell [lindex $cell 0]
    if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
    set signal_pins 0
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] in {input output}} { incr signal_pins }
    }
    if {$signal_pins >= $padding_min_pins} { dict set padded_masters [$master getName] $signal_pins }
  }
}

array set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clearance [expr {$padding_sites * $site_width}]
set padded_count 0
set padding_count 0
set padding_offenders {}
foreach y [array names rows] {
  set cells [lsort -integer -index 0 $rows($y)]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    if {![dict exists $padded_masters [[$inst getMaster] getName]]} continue
    incr padded_count
    set problems {}
    if {$index > 0} {
      lassign [lindex $cells [expr {$index - 1}]] west_x0 west_x1 west
      if {$x0 - $west_x1 < $clearance} { lappend problems "[$west getName] [um [expr {$x0 - $west_x1}]] um to the west" }
    }
    if {$index < $count - 1} {
      lassign [lindex $cells [expr {$index + 1}]] east_x0 east_x1 east
      if {$east_x0 - $x1 < $clearance} { lappend problems "[$east getName] [um [expr {$east_x0 - $x1}]] um to the east" }
    }
    if {[llength $problems]} {
      incr padding_count
      if {[llength $padding_offenders] < $listed} {
        lappend padding_offenders "[$inst getName] ([[$inst getMaster] getName]) at [um $x0] [um $y]: [join $problems {, }]"
      }
    }
  }
}

puts $report "== Padding"
puts $report "[dict size $padded_masters] Liberty cells with $padding_min_pins or more signal pins, $padded_count placed"
puts $report "$padding_count without $padding_sites free site ([um $clearance] um) on each side"
foreach line $padding_offenders { puts $report "  $line" }
puts $report ""

# Summary
set results [list \
  "block shapes on reserved $reserved_layer tracks" $reserved_count \
  "clock trunk shapes off [join $trunk_layers /], apart from pin access" $trunk_count \
  "clock trunk nets without double spacing" [llength $ndr_missing] \
  "padding violations" $padding_count]
set failed 0
puts $report "== Summary"
foreach {rule count} $results {
  set verdict [expr {$count ? "FAIL" : "PASS"}]
  if {$count} { incr failed }
  set line [format "%-58s %8d  %s" $rule $count $verdict]
  puts $report $line
  puts "rules: $line"
}
close $report
puts "rules: [llength $trunk_nets] trunk nets, $padded_count padded cells, [llength $spans] reserved groups; report in $report_dir/rules_report.rpt"
if {$failed} { error "rules report: $failed of [expr {[llength $results] / 2}] rules broken in $database" }
puts "rules report: passed on $database"
