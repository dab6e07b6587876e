# ECO 3 final files: database, DEF, netlist, GDS arguments, parasitics and timing through the new logic
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] eco3_settings.tcl]

set stage_input $build_dir/eco3_routed.odb
set clock_tree_built 1
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl
set block [ord::get_db_block]

check_placement

set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $filler_cells $final_dir/$design.v

set arguments [list --def $final_dir/$design.def --top $design --layers $klayout_technology --out $final_dir/$design.gds \
  --allow-empty {fake(ram|regfile).*}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { lappend arguments --lef $lef }
foreach gds $cell_gds_files { lappend arguments --gds $gds }
set channel [open $final_dir/merge_gds.args w]
puts $channel [join $arguments \n]
close $channel

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
stage_report eco3

# Worst paths through the new logic, setup at the slow corner and hold at the fast one
set channel [open $build_dir/reports/eco3_paths.rpt w]
foreach {delay corner} {max slow min fast} {
  foreach pin {spare_38_nor2_2/Y spare_38_nor2_3/Y spare_38_nor2_4/Y spare_38_inv_4/Y} {
    with_output_to_variable paths {
      report_checks -through [get_pins $pin] -path_delay $delay -corner $corner -format full_clock_expanded -digits 1
    }
    puts $channel "== $delay $corner through $pin\n$paths"
  }
}
close $channel
