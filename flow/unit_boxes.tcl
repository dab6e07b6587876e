# Instance boxes and signal nets of a stage's DEF, for the unit picture:
# openroad -exit flow/unit_boxes.tcl, with DEF and OUT set. Writes OUT.insts
# (name, master, kind, x0, y0, x1, y1 in um) and OUT.nets (the instances of
# each signal net, one net a line), both tab-separated.
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out [open $::env(OUT).insts w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set kind cell
  } else {
    set kind physical
  }
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [$master getName] $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] "\t"]
}
close $out

set out [open $::env(OUT).nets w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]
  }
  if {[llength $names] > 1} {
    puts $out [join $names "\t"]
  }
}
close $out
puts "unit boxes: [llength [$block getInsts]] instances"
