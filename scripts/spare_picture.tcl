# Draws a level's spare groups over its placement for the run records: the
# groups in one colour, the spares that a change uses and its new nets in
# another. DEF, IMAGE and optional AREA ("x0 y0 x1 y1" in microns).
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# a spare is used once one of its inputs leaves its group's ties
set spares 0
set used 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  incr spares
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] in {A B A0 A1 S D}
        && ![string match ${group}_tie* [$net getName]]} {
      set in_use 1
    }
  }
  if {$in_use} {
    select -type Inst -name [$inst getName] -highlight 1
    incr used
  } else {
    select -type Inst -name [$inst getName] -highlight 0
  }
}
set nets 0
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} {
    select -type Net -name [$net getName] -highlight 1
    incr nets
  }
}
puts "spare cells drawn: $spares, used: $used, new nets: $nets"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area $::env(AREA)
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}] -area $area $::env(IMAGE)
exit
