# The spares are made after the stitch, so that no spare flop joins a chain
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
