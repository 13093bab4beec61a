set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set block_name $::env(BLOCK)
# The short-range derivative's cells carry its name (irf_carrier_2k,
# irf_top_2k) and take the flow of the level that they derive from.
set cell_name $block_name
if {[info exists ::env(IRF_DERIVATIVE)] && $::env(IRF_DERIVATIVE) ne ""} {
  append cell_name _$::env(IRF_DERIVATIVE)
}
set_thread_count $::env(THREADS)
source [file join $flow_dir $block_name setup.tcl]
source [file join $flow_dir lib regions.tcl]

# A block's own script of a name takes the place of the library's.
proc flow_script {name} {
  set own [file join $::flow_dir $::block_name $name]
  if {[file exists $own]} {
    return $own
  }
  return [file join $::flow_dir lib $name]
}

# design
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
} else {
  read_db $::env(STAGE_IN)
}

# slow corner
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIB_SLOW) {
  read_liberty $lib
}
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  link_design $cell_name
}
read_sdc $::env(SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_dont_use $layout_dont_use

proc save_stage {base} {
  write_def $base.def
  write_verilog $base.v
  file copy -force $::env(SDC) $base.sdc
  write_db $base.odb
}
