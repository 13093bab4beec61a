set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load_corners.tcl]
source [file join $flow_dir $block_name clock.tcl]
source [file join $flow_dir $block_name eco.tcl]
source [file join $flow_dir $block_name route.tcl]
set block [ord::get_db_block]

# input diodes
# Their names carry no brackets, which extraction and the SPEF would escape
# apart from the netlist.
set diode_master [[ord::get_db] findMaster $route_diode]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set load [[lindex $loads 0] getInst]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master port_diode_$name]
  $diode setLocation {*}[$load getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm $route_diode_pin] connect $net
  incr diodes
}
puts "input diodes: $diodes"

# partition diodes
# The top's checker sees a partition's own input diodes only through the
# abstract's antenna areas, and the kit's deck may not count them, so a
# diode stands just outside each partition input that the top drives and
# beside each top gate that a partition drives. An input on a tie cell needs
# none, since the tie's output is diffusion, and a net from one partition to
# the next needs none, since both ends carry the partitions' own diodes and
# a diode there would break the straight crossing of the channel. A diode
# that lands in a fenced region joins that region's group.
if {[info exists route_block_diodes]} {
  proc fence_group {x y} {
    foreach region [[ord::get_db_block] getRegions] {
      if {[$region getRegionType] ne "EXCLUSIVE"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          return [lindex [$region getGroups] 0]
        }
      }
    }
    return NULL
  }
  proc place_diode {name net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $::route_diode_pin] connect $net
    set group [fence_group $x $y]
    if {$group ne "NULL"} {
      $group addInst $diode
    }
  }
  set offset [expr {round($route_block_diode_offset * [$block getDbUnitsPerMicron])}]
  set block_diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $route_block_diodes} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set skip 0
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set driver_master [[$driver getInst] getMaster]
          if {[string match *tie* [$driver_master getName]] || [$driver_master isBlock]} {
            set skip 1
          }
        }
        if {$skip} {
          continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin yMin] <= [$box yMin]} {
          set y [expr {[$box yMin] - $offset}]
        } elseif {[$pin xMin] <= [$box xMin]} {
          set x [expr {[$box xMin] - $offset}]
        } elseif {[$pin xMax] >= [$box xMax]} {
          set x [expr {[$box xMax] + $offset}]
        } else {
          set y [expr {[$box yMax] + $offset}]
        }
        place_diode block_diode_$block_diodes $net $x $y
        incr block_diodes
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
            continue
          }
          place_diode block_diode_$block_diodes $net {*}[$load_inst getLocation]
          incr block_diodes
        }
      }
    }
  }
  puts "partition diodes: $block_diodes"
}
global_connect
join_regions
detailed_placement

# global route
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook grt
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on global routes
global_route -start_incremental
source [file join $flow_dir lib repair.tcl]
join_regions
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $route_diode -ratio_margin $route_antenna_margin
global_connect
check_placement -verbose

estimate_parasitics -global_routing
source [file join $flow_dir lib report_corners.tcl]
source [file join $flow_dir lib checks.tcl]
save_stage $::env(STAGE_OUT)
