set site CoreSite
set partition_cell irf_carrier
set routing_layers Metal1-TopMetal2

# floorplan
# The partitions fix the middle of the die. The west and east top regions,
# the channels and the south strip are first sizes, rounded to whole sites
# and rows.
set west_width 750.0
set east_width 100.0
set east_top_height 567.0
set channel_width 30.0
set south_height 80.0
set partition_halo 5.0
set root_rows 2
set root_width 120.0

# alignment array: one stripe for each gated group (floorplan.tcl), inside the
# west top less these margins
set array_groups 8
set array_group_rows 16
set array_row_gate {u_align_buffer.g_row\[%d\].u_row.u_clock_gate.u_cell}
set array_group_gate {u_align_buffer.g_group\[%d\].u_clock_gate.u_cell}
set array_stripe_rows 2
set array_west 15.0
set array_east 40.0
set array_south 120.0
set array_columns 1
set array_column_gap 0.0

# pins
set west_layer Metal3
set east_layer Metal3
set south_layer Metal4
# The output pins stand twice as far apart as the inputs, since the east strip
# is narrow and its routes crowded at 3.78 um.
set west_pin_step 3.78
set east_pin_step 7.56
set south_pin_step 2.88

# power grid
set supply_pins {^VDD$ VDD ^VSS$ VSS}
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_spacing 10.0
set strap_step 75.6
set top_layer TopMetal2
set top_width 12.0
set top_spacing 28.0
set top_pitch 80.0
set top_offset 14.0
set wide_spacing_width 5.0
set wide_spacing 5.0
set top_spacing_min 2.0

# placement
# The long wires of the top get their buffers from the slew repair, which
# strings them too slowly for the paths that cross the die, so setup is
# repaired at placement as well, without taking those buffers out.
set place_density 0.65
set place_setup_repair {-skip_pin_swap -skip_buffer_removal}
set layout_dont_use {
  sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*
}
set tie_ports {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# scan
set scan_chains 4
set scan_column_width 20.0
set scan_swap {{^sg13g2_dfrbp(q?)_([0-9]+)$} {sg13g2_sdfrbp\1_\2}}
set scan_in_pin SCD
set scan_enable_pin SCE
set scan_out_buffer sg13g2_buf_2
# the alignment array's stripes, chained one after another
set scan_stripe_pattern {^array_([0-9]+)$}
# cells this close to a region may join it (regions.tcl)
set region_reach 10.0
set region_join_cells {clkbuf_* input* output* block_diode_* port_diode_* trunk_diode_*}
set region_gate_cells {sg13g2_*lgcp_*}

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
  set spare_rows_narrow {{flop} {tie0 tie1 mux2 xor2 delay} {and2 or2 buf inv}}
  set spare_flop_data D
  set spare_flop_clock CLK
  set spare_flop_reset RESET_B
  set spare_clock_port clk_video
  set spare_reach 100.0
  # The root's gap in the south strip is one group wide.
  set spare_sparse_below 100.0
  set spare_sparse_pitch 400.0
}

# The short-range derivative changes only what its own file sets.
if {[info exists ::env(IRF_DERIVATIVE)] && $::env(IRF_DERIVATIVE) ne ""} {
  source [file join [file dirname [file normalize [info script]]] setup_$::env(IRF_DERIVATIVE).tcl]
}
