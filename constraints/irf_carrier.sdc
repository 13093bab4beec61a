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

# grade
# IRF_GRADE selects the product grade: 86.4 (release 1.2, the default) or 108
# (release 1.3). The grade sets the functional period and the share of it
# that the link ports give the outside (see the specification's Timing and
# 108 MHz grade sections).
set grade 86.4
if {[info exists ::env(IRF_GRADE)]} {
  set grade $::env(IRF_GRADE)
}
if {[info exists ::IRF_GRADE]} {
  set grade $::IRF_GRADE
}
switch -- $grade {
  86.4 {
    set functional_period 11.574
    set link_outside 6.0
  }
  108 {
    set functional_period 9.259
    set link_outside 4.8
  }
  default {
    error "IRF_GRADE: unknown grade '$grade' (86.4 or 108)"
  }
}

# clk_video
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period $functional_period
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
  # Shift opens the clock gates and takes the resets from the pin. scan_en
  # is left free, so that its tree and both inputs of every scan flop are
  # timed against the shift clock, for the shift and the capture cycles.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$grade eq "108"} {
  # test_mode is static, and scan_en changes only between shift cycles of
  # 40 ns, more than three functional cycles (3 x 9.259 = 27.777 ns), so
  # the layout flow gives both three cycles, as the top's does. The shift
  # mode times scan_en against the 40 ns clock itself, and that sign-off
  # timing is what this exception rests on. The 86.4 MHz grade, where the
  # single cycle fits, keeps release 1.2's flow constraints.
  set_multicycle_path -setup 3 -from [get_ports {test_mode scan_en}]
  set_multicycle_path -hold 2 -from [get_ports {test_mode scan_en}]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
# Every link port is a register-to-register crossing over a 30 um channel.
# The grade gives the outside link_outside on both sides: 6.0 ns of 11.574,
# which leaves each partition 5.574 ns for its own half, or 4.8 ns of 9.259,
# which leaves it 4.459 ns. The scan and test ports keep 6.0 ns, the share
# that the top's south strip and tester budgets assume against the 40 ns
# shift clock. Every port leaves at least 0.1 ns of clock-to-output and wire
# towards hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_video]
set link_inputs [get_ports {lane_in_* res_in_* cfg_in_*}]
set link_outputs [get_ports {lane_out_* res_out_* cfg_out_*}]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max $link_outside $link_inputs
set_input_delay {*}$outside -min 0.1 $link_inputs
set_input_delay {*}$outside -max 6.0 $test_inputs
set_input_delay {*}$outside -min 0.1 $test_inputs
set_output_delay {*}$outside -max $link_outside $link_outputs
set_output_delay {*}$outside -min -0.1 $link_outputs
set_output_delay {*}$outside -max 6.0 $test_outputs
set_output_delay {*}$outside -min -0.1 $test_outputs

# reset
# rst_n is asserted asynchronously and released through the partition's own
# synchronizer (or straight from the pin in test_mode), so it is bounded
# rather than timed against the clock, and needs no hold check.
set_input_delay -clock clk_video 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
