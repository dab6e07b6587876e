# Registers whose next state differs between two synthesized netlists: tclsh tools/register_diff.tcl OLD NEW OUT_DIR
# Writes OUT_DIR/differences.txt, one compare point of the new netlist a line. Registers that only the
# new netlist has are left to the caller, which takes their cones and every cone that reads them.
package require json

lassign $argv old_netlist new_netlist out_dir
source [file join [file dirname [info script]] .. flow settings.tcl]

set threads [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 8}]
set budget_s [expr {[info exists ::env(EQUIV_BUDGET_S)] ? $::env(EQUIV_BUDGET_S) : 1200}]
set libs [concat $slow_libs $macro_libs]
set design_info [json::json2dict [exec cat $flow_root/design.json]]
set clocks [lmap clock [dict get $design_info clocks] { dict get $clock port }]

# eqcheck refuses a path through a symbolic link and inputs in its own working folder
file mkdir $out_dir
set out_dir [exec realpath $out_dir]
set input_dir $out_dir/in
file delete -force $input_dir $out_dir/report.json $out_dir/differences.txt
file mkdir $input_dir
file copy [file normalize $old_netlist] $input_dir/old.v
file copy [file normalize $new_netlist] $input_dir/new.v

proc yaml_list {items} { return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]" }
set job [open $out_dir/job.yaml w]
puts $job "input_paths: \['in/old.v', 'in/new.v'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: [yaml_list $libs]"
puts $job "mode: strict"
puts $job "clock: [yaml_list $clocks]"
puts $job "max_reported_differences: 100000"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget_s"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Exit 0 is no difference; 1 and 2 come with the points that differ. Anything else, an undecided point
# or a list cut short leaves the difference unknown, so the step fails.
cd $out_dir
set status [catch { exec eqcheck --config job.yaml >& $out_dir/eqcheck.out } message options]
set code 0
if {$status} {
  set code 5
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} { set code [lindex $error_code 2] }
}
if {$code > 2 || ![file exists $out_dir/report.json]} {
  puts [exec tail -20 $out_dir/eqcheck.out]
  error "register diff: eqcheck exit $code, see $out_dir/eqcheck.out"
}
set report [json::json2dict [exec cat $out_dir/report.json]]
set points {}
set unmatched {}
if {$code} {
  set diagnosis [dict get $report diagnosis]
  if {[dict get $diagnosis undecided] != 0} { error "register diff: [dict get $diagnosis undecided] points undecided" }
  if {[dict get $diagnosis failing_found] != [llength [dict get $diagnosis failing]]} {
    error "register diff: [dict get $diagnosis failing_found] points differ, [llength [dict get $diagnosis failing]] listed"
  }
  set points [lmap point [dict get $diagnosis failing] { dict get $point candidate }]
  foreach register [dict get $diagnosis unmatched] {
    if {[dict get $register design] ne "candidate"} { error "register diff: [dict get $register register] is only in the old netlist" }
    lappend unmatched [dict get $register register]
  }
}
set channel [open $out_dir/differences.txt w]
puts -nonewline $channel [join [lsort $points] \n]
if {[llength $points]} { puts $channel "" }
close $channel
puts "register diff: [llength $points] points differ, [llength $unmatched] registers only in the new netlist (eqcheck exit $code)"
