# Manufacturability rules, set from the kit's own track grid and Liberty

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Reserved M7 tracks
# Groups of reserved_group adjacent tracks every reserved_period tracks, counted from the die's west edge.
# Each group is covered by a routing blockage from rail to rail of the die, so neither signal wires nor the
# power grid land on it.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set tracks [lsort -integer [lmap x [$grid getGridX] { expr {$x >= [$die xMin] && $x <= [$die xMax] ? $x : [continue]} }]]
set reserved_groups 0
for {set first 0} {$first < [llength $tracks]} {incr first $reserved_period} {
  set last [expr {min($first + $reserved_group, [llength $tracks]) - 1}]
  set x0 [expr {max([$die xMin], [lindex $tracks $first] - $half_width)}]
  set x1 [expr {min([$die xMax], [lindex $tracks $last] + $half_width)}]
  odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
  incr reserved_groups
}
puts "rules: $reserved_groups groups of $reserved_group $reserved_layer tracks reserved out of [llength $tracks] tracks"

# Clock trunks at double spacing on M5 and M6; assigned to the nets above the leaf level at clock tree synthesis
create_ndr -name $clock_ndr -spacing {M5:M6 *2}

# Padding on wide combinational cells
source [file join [file dirname [info script]] padding.tcl]
apply_padding

# Routing layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
