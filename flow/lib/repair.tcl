# design rules
# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# so slew and load are repaired with 20% to spare.
repair_design -cap_margin 20 -slew_margin 20

# setup, then hold
# Where a block has SRAMs, their clock pins carry a wider hold uncertainty
# during hold repair only.
set setup_options {}
if {[info exists eco_setup_options]} {
  set setup_options $eco_setup_options
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
if {[info exists clock_sram_pins]} {
  set sram_clock_pins [get_pins -hierarchical $clock_sram_pins]
  set_clock_uncertainty -hold $eco_sram_hold_uncertainty $sram_clock_pins
}
repair_timing -hold -hold_margin $eco_hold_margin
if {[info exists clock_sram_pins]} {
  unset_clock_uncertainty -hold $sram_clock_pins
}
