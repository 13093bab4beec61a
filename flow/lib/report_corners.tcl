# setup and hold at every corner, with the parasitics that the stage has
set report $::env(STAGE_OUT).timing.rpt
set channel [open $report w]
foreach corner $corners {
  foreach {check kind} {max setup min hold} {
    with_output_to_variable paths {
      report_checks -path_delay $check -corner $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3
    }
    with_output_to_variable ends {
      report_checks -path_delay $check -corner $corner -group_path_count 100 -format end -digits 3
    }
    set slacks {}
    set failing 0
    set total 0.0
    foreach line [split $ends \n] {
      if {[regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> slack state]} {
        lappend slacks $slack
        if {$slack < 0} {
          incr failing
          set total [expr {$total + $slack}]
        }
      }
    }
    set summary [format "%s %s worst slack %.3f, %d of the 100 worst ends failing, %.3f ns among them" \
      $corner $kind [tcl::mathfunc::min {*}$slacks] $failing $total]
    puts $summary
    puts $channel "$summary\n\n$paths\n$ends"
  }
}
close $channel
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area

# a block's own clock report
set clock_report [file join $flow_dir $block_name clock_report.tcl]
if {[file exists $clock_report]} {
  source $clock_report
}
