set site CoreSite
set sram_cell RM_IHPSG13_1P_2048x64_c2_bm_bist
set routing_layers Metal1-TopMetal1

# floorplan
# Two SRAMs side by side fill the core's width with a blocked gap between
# them. The band holds the logic, so its height in rows sets the utilization.
# The core stays off the west and east edges so that no rail or SRAM strap
# ends on the boundary, where it would become a supply pin.
set core_sites 3334
set core_margin 2.4
set band_rows 47
set sram_halo 10.0
set sram_north_west *u_bank0.u_sram_low*
set sram_north_east *u_bank0.u_sram_high*
set sram_south_west *u_bank1.u_sram_low*
set sram_south_east *u_bank1.u_sram_high*

# pins
set lane_layer Metal5
set config_layer Metal3
set south_layer Metal4
set south_pin_step 2.88

# power grid
set supply_pins {^VDD$ VDD ^VDD!$ VDD ^VDDARRAY!$ VDD ^VSS$ VSS ^VSS!$ VSS}
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 20.0
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 25.2
set sram_strap_offset 6.0

# placement
set place_density 0.60

# A feedthrough register may be placed at the far edge from its input pin,
# and the wire across the block then loads the input buffer with up to
# 0.32 pF at sign-off, over the 0.3 pF of the smallest buffer, while global
# routes put it at half that (run 31). Inputs take the next size.
set place_input_buffer sg13g2_buf_2
set layout_dont_use {
  sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*
}
set tie_ports {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# scan
set scan_chains 2
set scan_column_width 20.0
set scan_swap {{^sg13g2_dfrbp(q?)_([0-9]+)$} {sg13g2_sdfrbp\1_\2}}
set scan_in_pin SCD
set scan_enable_pin SCE

# The 108 MHz grade clocks the read-data registers late (clock.tcl), so no
# chain starts or ends on one.
if {[info exists ::env(IRF_GRADE)] && $::env(IRF_GRADE) eq "108"} {
  set scan_end_exclude {*u_bank*.read_data*}
}

# spare cells
# The 108 MHz grade and the short-range derivative carry spare groups for
# metal-only fixes (spares.tcl). Two ties share each group's thirteen
# inputs, since a tie may drive eight.
if {([info exists ::env(IRF_GRADE)] && $::env(IRF_GRADE) eq "108")
    || ([info exists ::env(IRF_DERIVATIVE)] && $::env(IRF_DERIVATIVE) ne "")} {
  set spare_masters {
    flop sg13g2_sdfrbpq_1 tie0 sg13g2_tielo tie1 sg13g2_tielo
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 delay sg13g2_dlygate4sd1_1
    and2 sg13g2_and2_1 or2 sg13g2_or2_1 buf sg13g2_buf_1 inv sg13g2_inv_1
  }
  set spare_rows {{flop tie0 tie1 mux2 xor2 delay and2 or2 buf inv}}
  set spare_flop_data D
  set spare_flop_clock CLK
  set spare_flop_reset RESET_B
  set spare_clock_port clk_video
  set spare_reach 100.0
  # the band runs under the gap between the SRAMs
  set spare_join across
}

# The short-range derivative changes only what its own file sets.
if {[info exists ::env(IRF_DERIVATIVE)] && $::env(IRF_DERIVATIVE) ne ""} {
  source [file join [file dirname [file normalize [info script]]] setup_$::env(IRF_DERIVATIVE).tcl]
}
