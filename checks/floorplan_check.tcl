# Floorplan and scan targets, held against the placed design and the flow's settings
source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place.def"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $def_file
source $flow_root/flow/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
set failures {}
proc fail {message} { lappend ::failures $message; puts "FAIL $message" }
proc pass {message} { puts "ok   $message" }

set core [$block getCoreArea]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
proc macro {pattern} {
  foreach inst $::macros { if {[string match *$pattern* [$inst getName]]} { return $inst } }
  fail "no macro matches $pattern"
  return ""
}

# Starting utilization: cells, taps, macros and padding over the core
set area 0.0
set padded [padded_masters]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in $padded} { set area [expr {$area + 2 * $padding_sites * $site_width * $row_height}] }
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - 52.0) > 1.0} { fail [format "utilization %.1f%%, target 52%% within a point" $utilization] } \
else { pass [format "utilization %.1f%%" $utilization] }

# Macro orientation: the pins face the logic that uses them
# Pins of every macro here are on its west edge as drawn, so R0 faces west and MY faces east.
set facing {
  u_profile0 east  u_profile1 west  u_profile2 east
  u_mf_delay64 west  u_mf_delay32_hi west  u_mf_delay32_lo west
  u_ssc_energy east  u_group_table west  u_cpich_energy west
}
dict for {pattern side} $facing {
  set inst [macro $pattern]
  if {$inst eq ""} continue
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      lappend pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      break
    }
  }
  set pins_at [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  # Centre of the cells on the macro's signal nets, clock and supplies left out
  set cells_x {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 20} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock]} { lappend cells_x [lindex [$cell getLocation] 0] }
    }
  }
  set logic_at ""
  set logic_x 0
  if {[llength $cells_x]} {
    set logic_x [expr {[tcl::mathop::+ {*}$cells_x] / double([llength $cells_x])}]
    # Logic counts as behind the macro only once its centre lies past the back edge
    set logic_at [expr {$logic_x > [$box xMin] ? ($logic_x < [$box xMax] ? $side : "east") : "west"}]
  }
  if {$pins_at ne $side} { fail "[$inst getName] ([$inst getOrient]) has its pins $pins_at, expected $side" } \
  elseif {$logic_at ne "" && $logic_at ne $side} { fail [format "%s has its pins %s but its logic centre at x %.1f um lies behind it" [$inst getName] $side [um $logic_x]] } \
  else { pass [format "%s %s, pins %s, logic centre at x %.1f um" [$inst getName] [$inst getOrient] $side [um $logic_x]] }
}

# Profile macros: u_profile0 flush with the west and south core edges, u_profile1 and u_profile2 back to back
set profile0 [macro u_profile0]
set profile1 [macro u_profile1]
set profile2 [macro u_profile2]
if {$profile0 ne "" && $profile1 ne "" && $profile2 ne ""} {
  set tolerance [expr {round($row_height * $dbu)}]
  if {[[$profile0 getBBox] xMin] - [$core xMin] > $tolerance || [[$profile0 getBBox] yMin] - [$core yMin] > $tolerance} {
    fail "u_profile0 is not flush with the west and south core edges"
  } else { pass "u_profile0 flush with the west and south core edges" }
  if {abs([[$profile1 getBBox] xMax] - [[$profile2 getBBox] xMin]) > $tolerance} {
    fail "u_profile1 and u_profile2 are not back to back"
  } else { pass "u_profile1 and u_profile2 back to back" }
}

# Keep-outs: no row within the halo of a macro, and room for five hold buffers per input at each pin edge
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  set intruders 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} { incr intruders }
  }
  if {$intruders} { fail "[$inst getName]: $intruders rows inside its $macro_halo um halo" }

  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { incr inputs }
  }
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  set reach [expr {$pins_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    set gap [expr {$pins_east ? [$obox xMin] - $edge : $edge - [$obox xMax]}]
    if {$gap >= 0 && $gap < $reach} { set reach $gap }
  }
  # A channel between two facing macros serves both, so each counts half of it
  set channel [expr {[um $reach] * [um [$box dy]] / 2 - $macro_halo * [um [$box dy]]}]
  set needed [expr {5 * $inputs * $buffer_area / 0.5}]
  if {$channel < $needed} {
    fail [format "%s: %.0f um2 in front of its pins, %.0f um2 needed for five hold buffers on each of %d inputs" [$inst getName] $channel $needed $inputs]
  } elseif {!$intruders} { pass [format "%s: halo clear, %.0f um2 at its pin edge for %.0f um2 of hold buffers" [$inst getName] $channel $needed] }
}

# Pin sides and layers
set profile0_top [expr {$profile0 ne "" ? [[$profile0 getBBox] yMax] : 0}]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -- $name {
    {^(smem_|clk_smem|rst_smem_n)} { set side north; set layers {M5} }
    {^(cmd_|res_|clk_srch|rst_srch_n)} { set side south; set layers {M5} }
    {^scan_} { set side west; set layers {M4 M6} }
    default { set side unknown; set layers {} }
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { fail "$name has no pin"; incr misplaced; continue }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set at [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$at ne $side || $layer ni $layers} {
    fail "$name on the $at edge on $layer, expected $side on [join $layers { or }]"
    incr misplaced
  } elseif {$side eq "west" && $y < $profile0_top} {
    fail "$name lies beside u_profile0, expected in the rows above it"
    incr misplaced
  }
}
if {!$misplaced} { pass "every pin on its edge and layer" }

# Scan: every flop but the reset synchronizers is a scan flop, and 16 chains once stitched
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { lappend scan_flops $inst }
  if {[regexp {^DFF(HQN|LQN|HQ|LQ)} $master]} { lappend plain [$inst getName] }
}
if {[llength $plain]} { fail "[llength $plain] plain flops left, first [lindex $plain 0]" } \
else { pass "[llength $scan_flops] scan flops, no plain flops" }
set stitched [llength [lmap inst $scan_flops { expr {[[$inst findITerm SI] getNet] ne "NULL" ? $inst : [continue]} }]]
if {!$stitched} {
  puts "note chains not stitched yet, so their count and balance are left for the stitched database"
} else {
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [[$iterm getInst] findITerm QN]; break }
      }
      if {$next eq "NULL"} break
      incr length
      set net [$next getNet]
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {[tcl::mathop::+ {*}$lengths] != $stitched} { fail "chains hold [tcl::mathop::+ {*}$lengths] of $stitched stitched flops" }
  if {$shortest == 0 || $longest > 1.1 * $shortest} { fail "chain lengths $shortest to $longest, not within 10%" } \
  else { pass "16 chains of $shortest to $longest flops" }
}

# Routing layers: signals on M1 to M7, M8 and M9 for power only
if {$max_signal_layer ne "M7" || $power_layers ne {M8 M9}} { fail "settings route signals up to $max_signal_layer and power on $power_layers" } \
else { pass "settings: signals up to $max_signal_layer, power on $power_layers" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9}} { fail "signal pin [$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
}

# Reserved M7 tracks: blockages in place and no supply strap on them
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} { lappend blocked [list [$box xMin] [$box xMax]] }
}
set m7_tracks [llength [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $reserved_layer]] getGridX]]
set expected [expr {($m7_tracks + $reserved_period - 1) / $reserved_period}]
if {[llength $blocked] != $expected} { fail "[llength $blocked] reserved $reserved_layer groups, expected $expected" }
set on_reserved 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $reserved_layer} continue
      foreach span $blocked {
        if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} { incr on_reserved }
      }
    }
  }
}
if {$on_reserved} { fail "$on_reserved supply shapes on reserved $reserved_layer tracks" } \
elseif {[llength $blocked] == $expected} { pass "[llength $blocked] reserved $reserved_layer groups, no supply shape on them" }

# Band densities: standard cells over the free area of each band of the floorplan table
# The bands are drawn for the reference strip and scale with the core's width. A band far denser than
# the others pushes its units out, so the densest may be at most 1.5 times the sparsest.
set bands {0.0 68.0 124.0 199.0 294.0}
set scale [expr {[um [$core dx]] / $reference_width}]
set band_cells {}
set band_free {}
for {set band 0} {$band < 4} {incr band} {
  lappend band_cells 0.0
  set x0 [expr {[um [$core xMin]] + [lindex $bands $band] * $scale}]
  set x1 [expr {[um [$core xMin]] + [lindex $bands [expr {$band + 1}]] * $scale}]
  set free [expr {($x1 - $x0) * [um [$core dy]]}]
  foreach inst $macros {
    set box [$inst getBBox]
    set overlap [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
    if {$overlap > 0} { set free [expr {$free - $overlap * [um [$box dy]]}] }
  }
  lappend band_free $free
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - [um [$core xMin]]}]
  set band [expr {min(3, max(0, [lsearch -bisect -real $bands [expr {$x / $scale}]]))}]
  lset band_cells $band [expr {[lindex $band_cells $band] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set densities [lmap cells $band_cells free $band_free { expr {100.0 * $cells / $free} }]
set listed [join [lmap density $densities { format %.0f%% $density }] ", "]
if {[tcl::mathfunc::max {*}$densities] > 1.5 * [tcl::mathfunc::min {*}$densities]} {
  fail "band densities $listed, the densest more than 1.5 times the sparsest"
} else { pass "band densities $listed" }

if {[llength $failures]} { error "floorplan check: [llength $failures] failures in $def_file" }
puts "floorplan check: passed on $def_file"
