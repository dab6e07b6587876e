# The slow corner's cell and SRAM Liberty files of the flow settings, one a line
source [file join [file dirname [info script]] .. flow settings.tcl]
puts [join [concat $slow_libs $macro_libs] \n]
