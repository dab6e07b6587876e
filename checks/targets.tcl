# Targets that sign-off does not measure: clock skew, SLVT share, starting utilization, scan chains, cell
# count, spare cells
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_root/flow/padding.tcl
source $flow_root/checks/scan_shift/trace.tcl

set results {}
set failed 0
proc result {name limit measured verdict} {
  lappend ::results [format "%-20s %-22s %-46s %s" $name $limit $measured $verdict]
  if {$verdict eq "FAIL"} { incr ::failed }
}

# Report
# TARGETS_REPORT names another report file, so that a run on a damaged copy keeps its own.
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "$flow_root/build/checks"}]
set report_file [expr {[info exists ::env(TARGETS_REPORT)] ? $::env(TARGETS_REPORT) : "$checks_dir/targets.rpt"}]
proc write_report {heading details} {
  file mkdir [file dirname $::report_file]
  set report [open $::report_file w]
  puts $report $heading
  puts $report [format "%-20s %-22s %-46s %s" target limit measured result]
  foreach line $::results {
    puts $report $line
    puts "targets: $line"
  }
  if {[llength $details]} { puts $report "" }
  foreach line $details { puts $report $line }
  close $report
}

# Spare cells
# The islands, the spare flops' clocks and chains, and the reach around the macros are read from the
# final DEF and the insertion list as text, so these rows need no database. TARGETS_SPARES_DEF and
# TARGETS_SPARES_LIST name other inputs, such as a damaged copy. TARGETS_SPARES_USED names the change
# list of a metal-only ECO, which adds the used spares' row and leaves their islands out of the reach.
set spare_def [expr {[info exists ::env(TARGETS_SPARES_DEF)] ? $::env(TARGETS_SPARES_DEF) : "$build_dir/final/$design.def"}]
set spare_list [expr {[info exists ::env(TARGETS_SPARES_LIST)] ? $::env(TARGETS_SPARES_LIST) : "$build_dir/spares/insertion.csv"}]
set spare_changes [expr {[info exists ::env(TARGETS_SPARES_USED)] ? $::env(TARGETS_SPARES_USED) : ""}]
proc spare_rows {} {
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set arguments [list --def $::spare_def --list $::spare_list --halo $::macro_halo]
  set names {spare_islands spare_flops spare_reach spare_cells}
  if {$::spare_changes ne ""} {
    lappend arguments --used $::spare_changes
    set names [linsert $names 2 spare_used]
  }
  foreach lef [concat $::cell_lefs $::macro_lefs] { lappend arguments --lef $lef }
  catch {exec $python $::flow_root/checks/spare_reach.py {*}$arguments 2>@1} output
  set rows {}
  set details {}
  foreach line [split $output \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      row { dict set rows [lindex $fields 1] [lrange $fields 2 end] }
      detail { lappend details [lindex $fields 1] }
    }
  }
  # A row that the script did not print fails with its last line, such as a Python error
  foreach name $names {
    if {[dict exists $rows $name] && [llength [dict get $rows $name]] == 3} {
      result $name {*}[dict get $rows $name]
    } else {
      result $name "" "not measured: [lindex [split [string trim $output] \n] end]" FAIL
    }
  }
  return $details
}

# TARGETS_ROWS=spares runs the spare rows alone, for the damaged copies of the final DEF
set selected_rows [expr {[info exists ::env(TARGETS_ROWS)] ? $::env(TARGETS_ROWS) : "all"}]
if {$selected_rows ni {all spares}} { error "targets: TARGETS_ROWS is $selected_rows, not all or spares" }
if {$selected_rows eq "spares"} {
  set details [spare_rows]
  write_report "Spare rows of $spare_def against $spare_list[expr {$spare_changes eq "" ? "" : " and $spare_changes"}]" $details
  foreach line $details { puts "targets: $line" }
  if {$failed} { error "targets: $failed spare rows missed or not measured on $spare_def" }
  puts "targets: spare rows passed on $spare_def"
  exit
}

# Databases
# TARGETS_DB and TARGETS_PLACED_DEF name other inputs, such as a damaged copy; TARGETS_SPEF names
# parasitics for the skew.
if {[info exists ::env(TARGETS_DB)]} {
  set database $::env(TARGETS_DB)
} else {
  set database ""
  foreach candidate [list $build_dir/final/$design.odb $build_dir/route.odb $build_dir/cts.odb \
                          $build_dir/scan_stitch.odb $build_dir/place.odb] {
    if {[file exists $candidate]} { set database $candidate; break }
  }
  if {$database eq ""} { error "targets: no database in $build_dir" }
}
if {![file exists $database]} { error "targets: $database does not exist" }
set placed_def [expr {[info exists ::env(TARGETS_PLACED_DEF)] ? $::env(TARGETS_PLACED_DEF) : "$build_dir/place.def"}]
if {[info exists ::env(TARGETS_SPEF)]} {
  set spef $::env(TARGETS_SPEF)
} else {
  set spef [file rootname $database].spef
}

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell classes
# Physical-only cells (taps, fill, decap) and macros are not counted as cells.
proc is_logic {master} {
  expr {![$master isBlock] && [$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

# Clock skew on clk_srch
# Propagated clocks at the slow corner, from the clock port to every flip-flop's clock pin. The
# derates are taken off first, because they would widen the spread by 10% of the latency, and OCV is
# judged by the timing sign-off.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF"
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "estimated"
}
set latencies {}
foreach cell [all_registers -clock clk_srch -edge_triggered -cells] {
  # The SRAM views are not marked as macros in their Liberty, so they are left out by name
  if {[get_property $cell ref_name] in $macro_cells} continue
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} { lappend latencies [list $arrival [get_full_name $pin]] }
  }
}
if {[llength $latencies] < 100} {
  result clk_srch_skew "80 ps" "not measured: [llength $latencies] clock pins timed" FAIL
} else {
  set latencies [lsort -real -index 0 $latencies]
  set earliest [lindex $latencies 0]
  set latest [lindex $latencies end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  result clk_srch_skew "80 ps" [format "%.1f ps (%d flops, %s)" $skew [llength $latencies] $parasitics] \
    [expr {$skew <= 80.0 ? "PASS" : "FAIL"}]
  set skew_detail [format "latency %.1f ps at %s, %.1f ps at %s" [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
}

# SLVT share, over the design's cells without the spares
set counts [dict create cells 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master] || [string match spare_* [$inst getName]]} continue
  dict incr counts cells
  if {[string match *_SL [$master getName]]} { dict incr counts slvt }
}
set cells [dict get $counts cells]
if {!$cells} {
  result slvt_share "28%" "not measured: no cells" FAIL
} else {
  set share [expr {100.0 * [dict get $counts slvt] / $cells}]
  result slvt_share "28%" [format "%.1f%% (%d of %d)" $share [dict get $counts slvt] $cells] \
    [expr {$share <= 100.0 * $slvt_max_share ? "PASS" : "FAIL"}]
}

# Starting utilization, from the placed DEF
# Cells, taps and macros with the padding of the wide combinational cells, over the core of the frozen
# outline. The DEF is read as text, because only one database can be open, and its masters are looked
# up in the one that is.
if {![file exists $placed_def]} {
  result start_utilization "52% +- 1 point" "not measured: no $placed_def" FAIL
} else {
  set file [open $placed_def]
  set text [read $file]
  close $file
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set def_units [expr {[regexp {UNITS DISTANCE MICRONS (\d+)} $text -> value] ? $value : 0}]
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
  set padded [padded_masters]
  set area 0.0
  set placed_cells 0
  set unknown {}
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  foreach {match name master_name} [regexp -all -inline -line {^\s*- (\S+) (\S+)} [string range $text $start $end]] {
    if {[string match spare_* $name]} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { lappend unknown $master_name; continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    # The flow's list also holds the SRAMs, whose Liberty does not mark them as macros
    if {$master_name in $padded && ![$master isBlock]} {
      set area [expr {$area + 2.0 * $padding_sites * [[$master getSite] getWidth] * [$master getHeight]}]
    }
    if {[is_logic $master]} { incr placed_cells }
  }
  if {$def_units != $dbu || ![info exists die_x1] ||
      [list $die_x0 $die_y0 $die_x1 $die_y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    result start_utilization "52% +- 1 point" "not measured: the placed outline differs from the database's" FAIL
  } elseif {[llength $unknown] || $start < 0 || $end < 0} {
    result start_utilization "52% +- 1 point" "not measured: [llength $unknown] unknown masters in $placed_def" FAIL
  } else {
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    result start_utilization "52% +- 1 point" [format "%.2f%%" $utilization] \
      [expr {abs($utilization - 100.0 * $start_utilization) <= 1.0 ? "PASS" : "FAIL"}]
  }
}

# Scan chains
set trace [trace_scan_chains $block 16]
set lengths {}
set broken {}
foreach chain [dict get $trace chains] {
  set index [dict get $chain index]
  if {[dict get $chain error] ne "" || [dict get $chain end] ne "scan_out\[$index\]" || ![dict get $chain length]} {
    lappend broken "chain $index: [expr {[dict get $chain error] ne "" ? [dict get $chain error] : "ends at [dict get $chain end]"}]"
  } else {
    lappend lengths [dict get $chain length]
  }
}
result scan_chains "16" [format "%d whole of 16" [llength $lengths]] [expr {[llength $lengths] == 16 ? "PASS" : "FAIL"}]
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  result scan_balance "within 10%" [format "%d to %d flops (%.1f%%) in %d chains" $shortest $longest $spread [llength $lengths]] \
    [expr {[llength $lengths] == 16 && $longest <= 1.1 * $shortest ? "PASS" : "FAIL"}]
} else {
  result scan_balance "within 10%" "not measured: no whole chain" FAIL
}
set unchained [llength [dict get $trace unchained]]
set se_faults [llength [dict get $trace se_faults]]
result scan_coverage "every scan flop" [format "%d of %d chained, %d SE not on scan_en" \
  [expr {[dict get $trace scan_flops] - $unchained}] [dict get $trace scan_flops] $se_faults] \
  [expr {$unchained == 0 && $se_faults == 0 && [dict get $trace scan_flops] > 0 ? "PASS" : "FAIL"}]

# Cell count of the design without the spares, reported against the plan
set placed_text [expr {[info exists placed_cells] ? ", $placed_cells at placement" : ""}]
result cells "about 52,000" "$cells$placed_text" INFO

set spare_details [spare_rows]

# Results
set details {}
if {[info exists skew_detail]} { lappend details "clk_srch $skew_detail" }
foreach line [lrange $broken 0 15] { lappend details "scan $line" }
foreach name [lrange [dict get $trace unchained] 0 19] { lappend details "not chained: $name" }
foreach name [lrange [dict get $trace se_faults] 0 19] { lappend details "SE not on scan_en: $name" }
set spare_sources "spares from $spare_def[expr {$spare_changes eq "" ? "" : ", used spares from $spare_changes"}]"
write_report "Targets of $database (placed stage from $placed_def, $spare_sources)" [concat $details $spare_details]
if {[info exists skew_detail]} { puts "targets: clk_srch $skew_detail" }
foreach line [lrange $broken 0 3] { puts "targets: scan $line" }
foreach line $spare_details { puts "targets: $line" }
if {$failed} { error "targets: $failed missed or not measured on $database" }
puts "targets: passed on $database"
