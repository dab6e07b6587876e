# ECO 3: the spliced DEF read into a database of its own
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/eco3_routed.def
write_db $build_dir/eco3_routed.odb
