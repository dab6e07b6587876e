# ECO 3 edit: the change list's pin moves on release 2.1's final database, and the wires of every net
# that gains or loses a pin taken off, to be routed again in metal alone
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] eco3_settings.tcl]

set start_dir $::env(ECO_START_DIR)
set stage_input $start_dir/final/$design.odb
set clock_tree_built 1
source $flow_root/flow/load_design.tcl
set block [ord::get_db_block]

# Change list
# Its fields hold no commas or quotes, and a row with another count of fields stops the stage.
set channel [open $flow_root/eco/eco3_changes.csv]
set header {}
set changes {}
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split $line ,]
  if {$header eq ""} { set header $fields; continue }
  if {[llength $fields] != [llength $header]} { error "eco3: change list row '$line' has [llength $fields] fields" }
  set row {}
  foreach key $header value $fields { dict set row $key $value }
  lappend changes $row
}
close $channel
if {![llength $changes]} { error "eco3: the change list is empty" }

# Pin moves
# A row whose instance, master or present net differs from the database stops the stage, so the list
# can only be applied to the database that it was written for.
# The spares and their tie nets are dont_touch so that no repair sizes or moves them. The mark is lifted
# for the moves and put back after them.
set touched {}
set new_nets {}
set held_marks {}
foreach row $changes {
  dict with row {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "eco3: no instance $instance" }
    if {[[$inst getMaster] getName] ne $cell} { error "eco3: $instance is [[$inst getMaster] getName], not $cell" }
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      dict set held_marks inst $instance 1
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco3: $cell has no pin $pin" }
    set net [$iterm getNet]
    set present [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$present ne $leaves} { error "eco3: $instance/$pin is on '$present', not '$leaves'" }
    if {$net ne "NULL"} {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set held_marks net $leaves 1
      }
      $iterm disconnect
      dict set touched $leaves 1
    }
    set target [$block findNet $joins]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block $joins]
      dict set new_nets $joins 1
    }
    if {[$target isDoNotTouch]} {
      $target setDoNotTouch 0
      dict set held_marks net $joins 1
    }
    $iterm connect $target
    dict set touched $joins 1
  }
}
if {[dict exists $held_marks inst]} {
  foreach name [dict keys [dict get $held_marks inst]] { [$block findInst $name] setDoNotTouch 1 }
}
if {[dict exists $held_marks net]} {
  foreach name [dict keys [dict get $held_marks net]] { [$block findNet $name] setDoNotTouch 1 }
}

# Nets routed again
# Only nets on the lower layers may lose their wires, since the upper layers are held as they are.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net isSpecial]} { error "eco3: $name is a supply or special net" }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[lsearch -exact $eco3_routing_layers $layer] < 0} {
      error "eco3: $name has a wire or via up to $layer, above the layers of the change"
    }
  }
  odb::dbWire_destroy $wire
}

file mkdir $build_dir/reports
set channel [open $build_dir/reports/eco3_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco3: [llength $changes] pin moves, [dict size $new_nets] new nets, [dict size $touched] nets to route"

write_db $build_dir/eco3_edit.odb
write_def $build_dir/eco3_edit.def
