set out $::env(STAGE_OUT)
set_thread_count $::env(THREADS)

# libraries
# Scan flops come from the floorplan's swap, and clock gates only where the
# RTL instantiates them. Fill, decap, antenna, delay and three-state cells are
# left to the layout.
read_liberty -dont_use {
  sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_*
  sg13g2_decap_*
} $::env(CELL_LIB_SLOW)
read_liberty {*}$::env(MACRO_LIB_SLOW)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF) {*}$::env(MACRO_LEF)

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top $::env(BLOCK) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out.stages
write_netlist $out.v
report_results > $out.results
report_cell_usage > $out.cells
report_design_area >> $out.cells
