set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load_corners.tcl]

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage $::env(STAGE_OUT)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
source [file join $flow_dir lib report_corners.tcl]
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
puts "antenna violations: [ant::antenna_violation_count]"
