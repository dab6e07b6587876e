# Equivalence of a netlist with the RTL: tclsh tools/equiv.tcl NETLIST STAGES_DIR OUT_DIR RTL_FILES...
package require json

lassign $argv netlist stages_dir out_dir
set rtl_files [lrange $argv 3 end]
source [file join [file dirname [info script]] .. flow settings.tcl]

set threads [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 6}]
set budget_s [expr {[info exists ::env(EQUIV_BUDGET_S)] ? $::env(EQUIV_BUDGET_S) : 1200}]
set libs [concat $slow_libs $macro_libs]

# Scan is compared in functional mode. The scan outputs carry no function, so they leave both designs.
set scan_enable scan_en
set scan_outputs {scan_out}

set design_info [json::json2dict [exec cat $flow_root/design.json]]
set clocks [lmap clock [dict get $design_info clocks] { dict get $clock port }]

# Working folder
# eqcheck refuses a path through a symbolic link and inputs in its own working folder, so it runs in
# the resolved folder and reads copies one folder below.
set netlist [file normalize $netlist]
set stages_dir [file normalize $stages_dir]
set rtl_files [lmap file $rtl_files { file normalize $file }]
file mkdir $out_dir
set out_dir [exec realpath $out_dir]
set input_dir $out_dir/in
file delete -force $input_dir $out_dir/report.json $out_dir/eqcheck.log
file mkdir $input_dir

# Reference
set ref_command [list gatesyn ref --top $design -G HYPOTHESES=$hypotheses --threads $threads]
foreach lib $libs { lappend ref_command --lib $lib }
foreach port $scan_outputs { lappend ref_command --remove-port $port }
lappend ref_command --findings $input_dir/ref.findings -o $input_dir/ref.v {*}$rtl_files
if {[catch { exec {*}$ref_command >& $out_dir/ref.log } message]} {
  puts [exec tail -20 $out_dir/ref.log]
  error "equiv: the reference could not be written"
}

# Netlist copy without the scan outputs
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -indices "module\\s+$design\\s*\\(\[^;\]*\\)\\s*;" $text header]} { error "equiv: no module $design in $netlist" }
set head [string range $text {*}$header]
foreach port $scan_outputs {
  set head [regsub "\\s*,\\s*$port\\M" $head ""]
  set text [regsub "(\\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;"]
}
set text [string replace $text {*}$header $head]

# Scan inputs that are not stitched yet are tied low. They are read only while scan_en is high, which
# the job holds low, and eqcheck refuses an open input pin.
set tied 0
set statements [split [string map [list ";\n" \x01] $text] \x01]
set statements [lmap statement $statements {
  if {[regexp {^\s*SDF\S+\s+\S+\s+\(} $statement] && ![string match *.SI(* $statement]} {
    incr tied
    regsub {^(\s*SDF\S+\s+\S+\s+)\(} $statement "\\1(.SI(1'b0),\n    "
  } else {
    set statement
  }
}]
set copy [open $input_dir/net.v w]
puts -nonewline $copy [join $statements ";\n"]
close $copy
puts "equiv: [llength $scan_outputs] scan output ports removed, $tied open scan inputs tied low"

file copy $stages_dir $input_dir/stages

# Job
proc yaml_list {items} { return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]" }
set job [open $out_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: [yaml_list $libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
# With two clocks the control rule has to be off, so glitches and the crossings are left to sign-off
puts $job "control_rule: off"
puts $job "constants: {$scan_enable: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget_s"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Proof
# Only exit 0 is a proof. A real difference can also end as 2 (no answer) when the budget runs out.
cd $out_dir
set status [catch { exec eqcheck --config job.yaml >& $out_dir/eqcheck.out } message options]
set code 0
if {$status} {
  set code 5
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} { set code [lindex $error_code 2] }
}
foreach line [split [exec cat $out_dir/eqcheck.out] \n] {
  if {[regexp {diagnosis|Verdict|Found difference} $line]} { puts [regsub {^\[[^\]]*\] \[[^\]]*\] \[[^\]]*\] } $line ""] }
}
if {$code} {
  puts "equiv: FAIL (eqcheck exit $code), see $out_dir/eqcheck.out"
  exit 1
}
puts "equiv: PASS"
