# Draws the top's clock trunk, its taps and partition branches over the
# routed layout, for the run records. DEF and IMAGE; reads the kit's LEFs
# and the partition's abstract from TECH_LEF, CELL_LEF and MACRO_LEF.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# the trunk's nets carry its routing rule
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $::env(TRUNK_RULE)} {
    lappend trunk [$net getName]
  }
}
if {![llength $trunk]} {
  puts "trunk picture: no net with the rule $::env(TRUNK_RULE)"
  exit 1
}
set ends {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_(tap|trunk|branch|pad)|u_gate_control\.g_gate)} [$inst getName]]} {
    lappend ends [$inst getName]
  }
}
puts "trunk picture: [llength $trunk] trunk nets, [llength $ends] taps, pads, gates and buffers"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
foreach name $trunk {
  select -type Net -name $name -highlight 0
}
foreach name $ends {
  select -type Inst -name $name -highlight 1
}
gui::clear_selections
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}] -area $area $::env(IMAGE)
exit
