# Procedures and settings shared by the ECO 1 stages

# Hold margin of the ECO's repairs, below the release's least hold slack at sign-off
set eco_hold_margin 10

# Start cells, as the edit stage recorded them: name, master, x, y and placement status
proc read_start_cells {path} {
  set ::start_cells {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign $line name master x y status
    dict set ::start_cells $name [list $master $x $y $status]
  }
  close $channel
}

# Every start cell stays locked from the edit to the end of the stage, through repair and each detailed
# placement, so only the new cells move
proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    if {$status eq "LOCKED"} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } elseif {[lindex [dict get $::start_cells $name] 3] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc place_new_cells {} {
  apply_padding
  detailed_placement
}

# Repair may size and buffer around new cells only
proc hold_start_cells {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} { lappend names [$inst getName] }
  }
  set_dont_touch $names
}
