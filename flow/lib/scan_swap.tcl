# Every plain flip-flop becomes its scan twin of the same drive. The scan pins
# stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
lassign $scan_swap flop_pattern scan_name
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $flop_pattern $master_name]} {
    continue
  }
  set scan_master [$db findMaster [regsub $flop_pattern $master_name $scan_name]]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flip-flops"
