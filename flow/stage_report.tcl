# Stage figures: cells, setup and hold by corner, clock skew and latency

proc corner_slack {path_delay corner} {
  with_output_to_variable text { report_checks -path_delay $path_delay -corner $corner -format slack_only }
  set worst ""
  foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc stage_report {stage} {
  set block [ord::get_db_block]
  set cells 0
  set spare_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_cells; continue }
    incr cells
  }
  with_output_to_variable tns { report_tns -max -digits 1 }
  set figures [list \
    cells $cells \
    spare_cells $spare_cells \
    setup_wns_slow [corner_slack max slow] \
    setup_tns [lindex $tns end] \
    hold_wns_slow [corner_slack min slow] \
    hold_wns_fast [corner_slack min fast]]

  file mkdir $::build_dir/reports
  set report [open $::build_dir/reports/${stage}_figures.rpt w]
  dict for {name value} $figures { puts $report [format "%-16s %s" $name $value] }
  if {$::clock_tree_built} {
    puts $report ""
    foreach corner {slow fast} {
      with_output_to_variable skew { report_clock_skew -corner $corner -digits 1 }
      with_output_to_variable latency { report_clock_latency -corner $corner -digits 1 }
      puts $report "== $corner corner\n$skew\n$latency"
    }
  }
  close $report
  puts [exec cat $::build_dir/reports/${stage}_figures.rpt]

  report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 -fields {slew capacitance fanout} \
    > $::build_dir/reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $::build_dir/reports/${stage}_hold.rpt
  return $figures
}
