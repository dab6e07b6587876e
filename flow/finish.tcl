# Filler, final database, DEF, netlist and parasitics
source [file join [file dirname [info script]] settings.tcl]

set stage_input $build_dir/route.odb
set clock_tree_built 1
source $flow_root/flow/load_design.tcl
source $flow_root/flow/stage_report.tcl

set final_dir $build_dir/final
file mkdir $final_dir

# Filler cells carry only the rails, so they go in after routing without touching a wire
filler_placement $filler_cells
global_connect
check_placement

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $filler_cells $final_dir/$design.v

# Arguments of the GDS merge, one to a line; the SRAMs have no layout in the kit and stay empty cells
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
stage_report final
