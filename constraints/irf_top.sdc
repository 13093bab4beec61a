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
# (release 1.3). The grade sets the functional period and the bound on the
# reset's release (see the specification's Timing and 108 MHz grade
# sections). The link ports' budgets are the same parts' in both grades.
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
    set reset_bound 10.0
  }
  108 {
    set functional_period 9.259
    set reset_bound 9.0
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
} else {
  # test_mode is static, and scan_en changes only between shift cycles of
  # 40 ns, which is more than three functional cycles of either grade
  # (3 x 11.574 = 34.722 ns, 3 x 9.259 = 27.777 ns). The layout flow
  # therefore gives both three cycles. The
  # shift mode times scan_en against the 40 ns clock itself, and that
  # sign-off timing is what this exception rests on.
  set_multicycle_path -setup 3 -from [get_ports {test_mode scan_en}]
  set_multicycle_path -hold 2 -from [get_ports {test_mode scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# front end and scan converter
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_video]
set_input_delay {*}$outside -max 4.6 [get_ports in_*]
set_input_delay {*}$outside -min 0.0 [get_ports in_*]
set_output_delay {*}$outside -max 5.8 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# test ports
# The tester gets 4.0 ns on each side. The partitions' own scan and test
# ports assume 6.0 ns outside, of which the south strip takes the rest.
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asserted asynchronously and released through the synchronizers of
# the top and of each partition (or straight from the pin in test_mode), so
# it is bounded rather than timed against the clock, and needs no hold check.
# The bound lets a release reach every register of the top, across the whole
# die in test_mode, within one functional cycle of the grade.
set_input_delay -clock clk_video 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
