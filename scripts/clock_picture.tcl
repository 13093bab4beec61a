# Draws the clock nets of a layout over its placement, for the run records.
# DEF, IMAGE, and optional AREA ("x0 y0 x1 y1" in microns); reads the kit's
# LEFs and the partition's abstract from TECH_LEF, CELL_LEF and MACRO_LEF.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# clock nets: the port's net and every net that a buffer, an inverter or a
# clock gate on a clock net drives, found by walking from the port
set clock_nets {}
set queue [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {_(buf|inv|slgcp|lgcp)_} $master]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
puts "clock nets: [llength $clock_nets]"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
foreach net $clock_nets {
  select -type Net -name [$net getName] -highlight 0
}
gui::clear_selections
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area $::env(AREA)
}
set options [list -area $area]
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}] {*}$options $::env(IMAGE)
exit
