# Start of ECO 2: release 1.1's final database with the first ECO's dont_touch marks taken off
# The first ECO marked every start cell dont_touch for its repairs, and the database keeps the marks. The
# edit stage must reconnect the changed registers' D pins and sets its own marks for repair afterwards.
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(ECO_START_DIR)/final/$design.odb

set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr cleared
  }
}
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr nets
  }
}
puts "eco2 start: dont_touch taken off $cleared instances and $nets nets"
file mkdir $::env(BUILD_DIR)/start/final
write_db $::env(BUILD_DIR)/start/final/$design.odb
file copy -force $::env(ECO_START_DIR)/final/$design.spef $::env(BUILD_DIR)/start/final/$design.spef
