# The sign-off constraints of one mode, read on the finished layout, so that
# the port budgets count from this layout's clock tree, and written out with
# every value resolved.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load_corners.tcl]
read_spef $::env(VIEW_SPEF)

write_sdc -no_timestamp -digits 4 $::env(STAGE_OUT).sdc
