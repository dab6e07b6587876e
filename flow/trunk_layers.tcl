# Routed clock trunk wire outside the clock layers, pin access aside

# Trunks are the nets that carry the clock rule. A segment below the clock layers that is no longer than
# clock_pin_access_length counts as the way into a pin; anything above them always counts.
proc trunk_wire_off_layers {report_file} {
  set tech [[ord::get_db] getTech]
  lassign [split $::clock_layers -] low high
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set dbu [[ord::get_db_block] getDefUnits]
  set access [expr {$::clock_pin_access_length * $dbu}]
  set total 0.0
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    set off 0.0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set last ""
        continue
      }
      if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
      set layer [$decoder getLayer]
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && [lindex $last 0] eq $layer} {
        set length [expr {abs([lindex $point 0] - [lindex $last 1]) + abs([lindex $point 1] - [lindex $last 2])}]
        set level [$layer getRoutingLevel]
        if {$level > $high_level || ($level < $low_level && $length > $access)} { set off [expr {$off + $length}] }
      }
      set last [list $layer {*}$point]
    }
    if {$off > 0} { lappend lines [format "%-40s %8.2f um" [$net getName] [expr {$off / $dbu}]] }
    set total [expr {$total + $off / $dbu}]
  }
  set channel [open $report_file w]
  puts $channel [format "clock trunk wire off %s, pin access aside: %.2f um" $::clock_layers $total]
  if {[llength $lines]} { puts $channel [join $lines \n] }
  close $channel
  return $total
}
