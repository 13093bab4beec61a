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
read_db $::env(STAGE_IN)

# A block's own script of a name takes the place of the library's.
proc flow_script {name} {
  set own [file join $::flow_dir $::block_name $name]
  if {[file exists $own]} {
    return $own
  }
  return [file join $::flow_dir lib $name]
}

proc run_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

# corners
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set key [string toupper $corner]
  foreach lib [list $::env(CELL_LIB_$key) {*}$::env(MACRO_LIB_$key)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# constraints
# Once the tree stands, the port budgets count from the registers' mean clock
# arrival, which the SDC finds only with this flag set.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_dont_use $layout_dont_use
run_hook session

proc save_stage {base} {
  write_def $base.def
  write_verilog $base.v
  file copy -force $::env(SDC) $base.sdc
  write_db $base.odb
}
