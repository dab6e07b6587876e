# Netlist and expected chains for the scan shift simulation, from the stitched database
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] trace.tcl]

# SCAN_DB names another database, such as a damaged copy.
if {[info exists ::env(SCAN_DB)]} {
  set database $::env(SCAN_DB)
} else {
  set database ""
  foreach candidate [list $build_dir/final/$design.odb $build_dir/route.odb $build_dir/cts.odb $build_dir/scan_stitch.odb] {
    if {[file exists $candidate]} { set database $candidate; break }
  }
  if {$database eq ""} { error "scan shift: no stitched database (scan_stitch.odb or later) in $build_dir" }
}
if {![file exists $database]} { error "scan shift: $database does not exist" }

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

set out_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "$flow_root/build/checks"}]/scan_shift
file mkdir $out_dir

# Expected chains, traced and held against the stitch stage's own report where there is one
set trace [trace_scan_chains $block 16]
set stitch_report $build_dir/reports/scan_chains.rpt
set reported {}
if {[file exists $stitch_report]} {
  set file [open $stitch_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+\d+\s} $line -> index length]} { dict set reported $index $length }
  }
  close $file
  puts "scan shift: [dict size $reported] chains in $stitch_report"
} else {
  puts "scan shift: no $stitch_report, so the trace alone gives the expected chains"
}
set table [open $out_dir/chains.txt w]
puts $table "# chain length inverted traced (from $database)"
foreach chain [dict get $trace chains] {
  set traced [expr {[dict get $chain error] eq "" && [dict get $chain end] eq "scan_out\[[dict get $chain index]\]"}]
  if {[dict size $reported] && (![dict exists $reported [dict get $chain index]] ||
      [dict get $reported [dict get $chain index]] != [dict get $chain length])} {
    set traced 0
    dict set chain error "the stitch report gives [expr {[dict exists $reported [dict get $chain index]] ? [dict get $reported [dict get $chain index]] : "no"}] flops"
  }
  puts $table [format "%d %d %d %d" [dict get $chain index] [dict get $chain length] [dict get $chain inverted] $traced]
  puts [format "scan shift: chain %2d  %4d flops  %d lockup latches  ends at %s%s" [dict get $chain index] \
    [dict get $chain length] [dict get $chain lockups] [expr {[dict get $chain end] eq "" ? "nothing" : [dict get $chain end]}] \
    [expr {[dict get $chain error] eq "" ? "" : ", [dict get $chain error]"}]]
}
close $table

# Netlist
# The kit ships behavioral models of its RVT cells only, so the copy for simulation maps the LVT and
# SLVT flavors onto them, and every clock gate onto the one gate model of our own.
# Taps, fill and decap have no function, so they stay out of the netlist
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { dict set physical [$master getName] 1 }
}
if {[dict size $physical]} {
  write_verilog -remove_cells [dict keys $physical] $out_dir/netlist.v
} else {
  write_verilog $out_dir/netlist.v
}
set file [open $out_dir/netlist.v]
set text [read $file]
close $file
regsub -all {\m([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\M} $text {\1_ASAP7_75t_R} text
regsub -all {\mICG[A-Za-z0-9]*_ASAP7_75t_R\M} $text {ICGx2_ASAP7_75t_L} text
set file [open $out_dir/netlist_rvt.v w]
puts -nonewline $file $text
close $file
puts "scan shift: netlist of $database written to $out_dir/netlist_rvt.v"
