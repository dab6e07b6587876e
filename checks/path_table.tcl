# Setup paths of a final database at the slow corner, for the path table (checks/path_table.py)
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $build_dir/final/srch.odb
set spef $build_dir/final/srch.spef
set out_dir [expr {[info exists ::env(PATH_TABLE_DIR)] ? $::env(PATH_TABLE_DIR) : "$build_dir/path_table"}]
set worst_count [expr {[info exists ::env(PATH_TABLE_PATHS)] ? $::env(PATH_TABLE_PATHS) : 600}]
file mkdir $out_dir

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef

# Every endpoint's worst setup slack
set endpoints [open $out_dir/endpoints.tsv w]
puts $endpoints "endpoint\tslack_ps"
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
  puts $endpoints "[get_full_name $pin]\t$slack"
}
close $endpoints

# The worst path to each of the worst endpoints, with every point
report_checks -path_delay max -group_path_count $worst_count -endpoint_path_count 1 -fields {slew cap input_pins} \
  -format json > $out_dir/worst_paths.json
puts "path table: [llength [sta::endpoints]] endpoints and the $worst_count worst paths of $database in $out_dir"
