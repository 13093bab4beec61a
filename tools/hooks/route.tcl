# the clock trunk before detailed routing
source [file join [file dirname [info script]] trunk.tcl]
