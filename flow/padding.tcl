# Placement padding for wide combinational cells, applied by every stage that places cells

# Combinational Liberty cells with padding_min_pins or more signal pins
proc padded_masters {} {
  set names {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_macro]} continue
    # The SRAM views do not mark themselves as macros, so the LEF's class decides
    set master [[ord::get_db] findMaster [get_name $cell]]
    if {$master ne "NULL" && [$master isBlock]} continue
    set pins [lmap pin [get_lib_pins -of_objects $cell] {
      expr {[get_property $pin direction] in {input output} ? $pin : [continue]} }]
    if {[llength $pins] >= $::padding_min_pins} { lappend names [get_name $cell] }
  }
  return [lsort -unique $names]
}

proc apply_padding {} {
  set masters [lmap name [padded_masters] {
    expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : [continue]} }]
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  puts "padding: $::padding_sites site each side of [llength $masters] masters"
  return $masters
}
