source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir lib report.tcl]
