# SIGNOFF_MODE selects func or shift. Without it the constraints are those of
# the layout flow: functional clock, with test_mode and scan_en left free so
# that scan_en gets a buffer tree and the shift paths get hold repair.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# clk_video
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 11.574
}
create_clock -name clk_video -period $period [get_ports clk_video]
set_clock_uncertainty -setup 0.35 [get_clocks clk_video]
set_clock_uncertainty -hold 0.05 [get_clocks clk_video]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "func"} {
  # functional use holds both test controls low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift: clock gates open, resets straight from the pin, chains selected
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
# Every data port is a register-to-register crossing over a 30 um channel.
# The outside is given 6.0 ns on both sides, which leaves each partition
# 5.574 ns for its own half, and at least 0.1 ns of clock-to-output and wire
# towards hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_video]
set data_inputs [get_ports {lane_in_* res_in_* cfg_in_* scan_in* scan_en test_mode}]
set data_outputs [get_ports {lane_out_* res_out_* cfg_out_* scan_out*}]
set_input_delay {*}$outside -max 6.0 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 6.0 $data_outputs
set_output_delay {*}$outside -min -0.1 $data_outputs

# reset
# rst_n is asserted asynchronously and released through the partition's own
# synchronizer (or straight from the pin in test_mode), so it is bounded
# rather than timed against the clock, and needs no hold check.
set_input_delay -clock clk_video 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
