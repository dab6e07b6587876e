# The technology, cell and SRAM LEF files of the flow settings, one a line
source [file join [file dirname [info script]] .. flow settings.tcl]
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] \n]
