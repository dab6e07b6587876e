# DEF of the edited ECO database, for the per-unit report of its added and removed cells
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(ODB)
write_def $::env(DEF)
