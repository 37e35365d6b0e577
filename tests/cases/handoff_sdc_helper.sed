/^current_design /a\
source [file join [file dirname [info script]] sdc.tcl]
