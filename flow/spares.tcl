# Spare islands for metal-only changes, between global placement and scan stitching
source [file join [file dirname [info script]] settings.tcl]

set stage_input $build_dir/place.odb
set clock_tree_built 0
source $flow_root/flow/load_design.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

# Floor for the plan
# Macros with their halos block both islands and paths. Rows give the free area; the exclusive fence
# takes no island, because the legalizer would push it out.
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
set rows [lmap row [$block getRows] { box_um [$row getBBox] }]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend fences [box_um $box] }
}

proc centre_um {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_root_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return $net }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$driver findITerm A] }
    if {$clock_pin eq "NULL"} { return $net }
    set net [$clock_pin getNet]
  }
}

# Cells, the control logic that gets more islands, and the FIFO's write side
set srch_clock [[$block findBTerm clk_srch] getNet]
set smem_clock [[$block findBTerm clk_smem] getNet]
set cells {}
set dense {}
set smem {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set centre [centre_um $inst]
  lappend cells $centre
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $spare_dense_units {
    if {[string match $pattern $name]} { lappend dense $centre; break }
  }
  set clock_pin [$inst findITerm CLK]
  if {[string match SDF* [$master getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" &&
      [clock_root_net [$clock_pin getNet]] eq $smem_clock} {
    lappend smem $centre
  }
}
puts "spares: [llength $cells] cells, [llength $dense] in the control logic, [llength $smem] clk_smem flops"

proc json_boxes {boxes} { string cat {[} [join [lmap box $boxes { string cat {[} [join $box ,] {]} }] ,] {]} }
file mkdir $build_dir/spares
set file [open $build_dir/spares/design.json w]
puts $file "{\"core\": \[[join [box_um $core] ,]\],"
puts $file " \"blocked\": [json_boxes $blocked],"
puts $file " \"rows\": [json_boxes $rows],"
puts $file " \"fences\": [json_boxes $fences],"
puts $file " \"cells\": [json_boxes $cells],"
puts $file " \"dense\": [json_boxes $dense],"
puts $file " \"smem\": [json_boxes $smem]}"
close $file

# Island places
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python $flow_root/flow/spare_plan.py $build_dir/spares/design.json $build_dir/spares/plan.txt \
  --reach $spare_plan_reach --islands $spare_islands_per_cell --dense-islands $spare_islands_dense \
  --smem-reach $spare_plan_reach --pitch $spare_candidate_pitch --spacing $spare_island_spacing \
  --footprint {*}$spare_island_footprint --threads $threads 2>@1]

# Islands
# Each cell goes into a block of rows around the island's place. The legalizer in scan stitching
# spreads them into the free sites nearby.
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  return NULL
}

set scan_enable [[$block findBTerm scan_en] getNet]
set list_file [open $build_dir/spares/insertion.csv w]
puts $list_file "# spare insertion list, written by flow/spares.tcl"
puts $list_file "island,instance,cell,place_x,place_y,clock"
set site [expr {round($site_width * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set island 0
set counts [dict create]
set plan [open $build_dir/spares/plan.txt]
foreach line [split [string trim [read $plan]] \n] {
  lassign $line place_x place_y with_smem
  incr island

  set members {}
  foreach {kind count} $spare_island_cells {
    if {$kind eq "sdfh_smem" && !$with_smem} continue
    for {set n 1} {$n <= $count} {incr n} { lappend members $kind $n }
  }
  set high [odb::dbNet_create $block spare_${island}_high]
  set low [odb::dbNet_create $block spare_${island}_low]

  # Rows of about spare_island_width, stacked from the place's row upwards and downwards in turn
  set width [expr {round($spare_island_width * $dbu)}]
  set centre_x [expr {round($place_x * $dbu)}]
  set centre_y [expr {round($place_y * $dbu)}]
  set offsets {0 1 -1 2 -2 3 -3}
  set row_index 0
  set filled $width
  foreach {kind n} $members {
    set master [$db findMaster [dict get $spare_masters $kind]]
    if {$filled + [$master getWidth] > $width} {
      set y [expr {$centre_y + [lindex $offsets $row_index] * $row_pitch}]
      incr row_index
      set row [row_at $y]
      if {$row eq "NULL"} { error "spares: island $island has no row at [um $y]" }
      set row_y [[$row getBBox] yMin]
      set orient [$row getOrient]
      set x [expr {($centre_x - $width / 2) / $site * $site}]
      set filled 0
    }
    set name spare_${island}_${kind}_$n
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $filled}] $row_y
    $inst setPlacementStatus PLACED
    incr filled [$master getWidth]
    dict incr counts $kind

    set clock ""
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} || ![$iterm isInputSignal] && $kind ni {tiehi tielo}} continue
      switch -glob $kind,$pin {
        tiehi,H { $iterm connect $high }
        tielo,L { $iterm connect $low }
        sdfh*,CLK {
          set clock [expr {$kind eq "sdfh_smem" ? "clk_smem" : "clk_srch"}]
          $iterm connect [expr {$kind eq "sdfh_smem" ? $smem_clock : $srch_clock}]
        }
        sdfh*,SE { $iterm connect $scan_enable }
        sdfh*,SI {}
        sdfh*,D { $iterm connect $low }
        nand2,* - aoi22,* - xor2,* { $iterm connect $high }
        default { $iterm connect $low }
      }
    }
    # Flops stay free, because a dont_touch flop stops the tree builder
    if {![string match sdfh* $kind]} { $inst setDoNotTouch 1 }
    puts $list_file [format "%d,%s,%s,%.3f,%.3f,%s" $island $name [$master getName] $place_x $place_y $clock]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}
close $plan
close $list_file
puts "spares: $island islands, [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }]"

write_db $build_dir/spares.odb
write_def $build_dir/spares.def
