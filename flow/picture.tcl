# Layout picture of a stage's DEF: openroad -exit flow/picture.tcl, with DEF and IMAGE set
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)
save_image -width 900 $::env(IMAGE)
