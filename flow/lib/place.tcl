source [file join [file dirname [file normalize [info script]]] load.tcl]

global_placement -timing_driven -density $place_density
if {[info exists spare_rows]} {
  source [flow_script spares.tcl]
}
source [flow_script scan_stitch.tcl]

estimate_parasitics -placement
if {[info exists place_input_buffer]} {
  buffer_ports -inputs -buffer_cell $place_input_buffer
  buffer_ports -outputs
} else {
  buffer_ports -inputs -outputs
}
repair_design

# A block whose wires cross the die repairs setup here too, keeping the
# buffers that the slew repair put on those wires.
if {[info exists place_setup_repair]} {
  repair_timing -setup {*}$place_setup_repair
}
join_regions
detailed_placement
check_placement -verbose

# every endpoint constrained, scan included
with_output_to_variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup is not clean"
}

source [file join $flow_dir lib checks.tcl]
foreach net {VDD VSS} {
  check_power_grid -net $net
}
source [file join $flow_dir lib report.tcl]
save_stage $::env(STAGE_OUT)
