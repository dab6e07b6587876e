# Hand-off views of the final database: the abstract and pin order, or one corner's timing model (VIEW)
source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW)
set final_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "abstract"} {
  read_db $final_dir/$design.odb
  set block [ord::get_db_block]

  # The reserved M7 groups are routing blockages in the database, and the abstract would carry them as
  # obstructions over the very tracks that the top routes on, so they are dropped in this session.
  set reserved [[[ord::get_db] getTech] findLayer $reserved_layer]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $reserved} { odb::dbObstruction_destroy $obstruction }
  }

  # Gaps narrower than twice the bloat factor in pitches are filled. At 4 that is 0.512 um on M7, just
  # below the 0.544 um that an empty group leaves between the wires beside it. The default of 10 filled
  # about a third of the reserved tracks.
  write_abstract_lef -bloat_factor 4 $views_dir/$design.lef

  # Pin order, west to east along the north and south edges, south to north along the west and east
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } else {
      error "views: pin [$bterm getName] does not reach the die edge"
    }
    set along [expr {$edge in {north south} ? $x : $y}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $along [$bterm getName] $layer $x $y]
  }

  # The first line names the view's generator, so that a committed copy says where it comes from
  set channel [open $views_dir/${design}_pins.csv w]
  puts $channel "# $design pin order, written by flow/views.tcl from the final database"
  puts $channel "pin,edge,index,layer,x_um,y_um"
  foreach edge {north south west east} {
    set index 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign [lrange $pin 2 end] name layer x y
      puts $channel [format "%s,%s,%d,%s,%.3f,%.3f" $name $edge $index $layer $x $y]
      incr index
    }
  }
  close $channel
  puts "views: [llength $pins] signal pins in $views_dir/${design}_pins.csv"

} else {
  # Each corner is written in a session of its own, with only its libraries loaded, because a session
  # with both gave the fast model the slow minimum period. The SRAM views are typical only and serve both
  # corners, as in the flow.
  switch $view {
    slow { set corner_libs $slow_libs }
    fast { set corner_libs $fast_libs }
    default { error "views: VIEW is abstract, slow or fast, not '$view'" }
  }
  foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
  read_db $final_dir/$design.odb

  # The functional constraints without set_driving_cell, which the model would count into every arc
  set ::clock_tree_built 1
  read_sdc $build_dir/views_model.sdc
  read_spef $final_dir/$design.spef

  write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
  puts "views: $views_dir/${design}_$view.lib"
}
