# Scan swap: every plain rising-edge flop becomes its scan twin, with SE on scan_en
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The cell is replaced in place under the same name, so register names still match the RTL.
# SI stays open until the chains are stitched by location after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor]} continue
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  if {$group ne "NULL"} { $group addInst $scan_flop }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Flops left out: the reset synchronizers, which have an asynchronous clear and no scan twin
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} { dict incr kept $master }
}
puts "scan: $swapped flops swapped for scan flops, kept as they are: $kept"

global_connect
write_db $build_dir/scan.odb
write_def $build_dir/scan.def
write_verilog $build_dir/scan.v
