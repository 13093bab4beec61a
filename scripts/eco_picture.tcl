# Draws the cells that an ECO added over the layout's placement, for the run
# records. DEF, IMAGE, START_DEF (the layout before the ECO) and optional
# AREA ("x0 y0 x1 y1" in microns) and RESOLUTION.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}

# names of the start layout's cells, from its DEF
set start {}
set channel [open $::env(START_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start $name 1
  }
}
close $channel

read_def $::env(DEF)
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]] || [dict exists $start $name]} {
    continue
  }
  select -type Inst -name $name -highlight 0
  incr added
}
puts "added cells drawn: $added"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::clear_selections
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area $::env(AREA)
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}] -area $area $::env(IMAGE)
exit
