# the clock trunk before global routing
source [file join [file dirname [info script]] trunk.tcl]
