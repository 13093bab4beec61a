set script [file normalize [info script]]
set repo [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {status text} {
  puts "liberty: $status $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# inputs
set block [setting BLOCK irf_carrier]
set cell $block
if {[info exists ::env(IRF_DERIVATIVE)] && $::env(IRF_DERIVATIVE) ne ""} {
  append cell _$::env(IRF_DERIVATIVE)
}
set corner [setting CORNER slow]
set views [setting VIEWS_DIR [file join $repo build $block]]
set sdc [setting SDC [file join $repo constraints $block.sdc]]
set work [setting WORK_DIR [file join [setting TMPDIR /tmp] check_liberty_${block}_$corner]]
set clock_port [setting CLOCK_PORT clk_video]
set period [setting CLOCK_PERIOD 11.574]
set threads [setting THREADS 4]
# the larger of 50 ps and 5% of the port's own delay (not of its slack) leaves room for table interpolation
set tolerance [expr {[setting TOLERANCE_PS 50] / 1000.0}]
set tolerance_share [expr {[setting TOLERANCE_PERCENT 5] / 100.0}]

# kit and macro views of the corner
if {$corner ni {slow typ fast}} {
  finish FAIL "$block, unknown corner '$corner'"
}
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /nonexistent] platforms ihp-sg13g2]]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib $platform/lib/sg13g2_stdcell_$cell_corner.lib
if {$block eq "irf_top"} {
  set partition [setting PARTITION_VIEWS [file join $repo build [string map {irf_top irf_carrier} $cell]]]
  set macro_lef [file join $partition 6_final.lef]
  set macro_lib [file join $partition 6_final_$corner.lib]
} else {
  set sram [expr {$cell eq $block ? "RM_IHPSG13_1P_2048x64_c2_bm_bist" : "RM_IHPSG13_1P_1024x64_c2_bm_bist"}]
  set macro_lef $platform/lef/$sram.lef
  set macro_lib $platform/lib/${sram}_$sram_corner.lib
}
set macro_lef [setting MACRO_LEF $macro_lef]
set macro_lib [setting MACRO_LIB_[string toupper $corner] $macro_lib]
set block_def [file join $views 6_final.def]
set block_netlist [file join $views 6_final.v]
set block_spef [file join $views 6_final.spef]
set model_lef [file join $views 6_final.lef]
set model_lib [file join $views 6_final_$corner.lib]

# block session
proc load_block {} {
  global tech_lef cell_lef cell_lib macro_lef macro_lib block block_def block_netlist block_spef
  set openroad [llength [info commands read_lef]]
  if {$openroad} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lef {
      read_lef $lef
    }
  }
  read_liberty $cell_lib
  foreach lib $macro_lib {
    read_liberty $lib
  }
  if {$openroad} {
    read_def $block_def
  } else {
    read_verilog $block_netlist
    link_design $cell
  }
  read_spef $block_spef

  # A driver without loads, such as an unused output of a macro, has no
  # parasitics and is let through.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] "\n"]
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
    error "unparsed annotation report: [lindex $lines 0]"
  }
  set loaded 0
  foreach name [lrange $lines 1 $unannotated] {
    set pin [get_pins -quiet [string trim $name]]
    if {[llength $pin] != 1} {
      error "unannotated driver '$name' not found"
    }
    set net [get_nets -of_objects $pin]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      puts "unannotated driver with loads: $name"
      incr loaded
    }
  }
  set partial [lsearch -inline -regexp $lines {^Found \d+ partially unannotated drivers}]
  if {![regexp {^Found (\d+)} $partial -> partial]} {
    error "unparsed annotation report, no partial count"
  }
  puts "parasitics: $unannotated unannotated drivers, $loaded of them with loads, $partial partly annotated"
  if {$loaded || $partial} {
    error "the parasitics do not cover every loaded net"
  }
}

# model session
proc write_wrapper {cell_name path} {
  if {[llength [get_lib_cells */$cell_name]] != 1} {
    error "the Liberty view has no single cell $cell_name"
  }
  set names {}
  set declarations {}
  set connections {}
  foreach port [get_lib_pins */$cell_name/*] {
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} {
      error "port $name has direction $direction"
    }
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        if {![regexp {\[(\d+)\]$} [$member name] -> bit]} {
          error "bus member [$member name] has no index"
        }
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set file [open $path w]
  puts $file "module ${cell_name}_wrapper ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $cell_name u_model ("
  puts $file [join $connections ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
  return [llength $names]
}

proc load_model {} {
  global tech_lef model_lef model_lib cell work
  read_liberty $model_lib
  set netlist [file join $work ${cell}_wrapper.v]
  puts "wrapper: [write_wrapper $cell $netlist] ports"
  if {[llength [info commands read_lef]]} {
    read_lef $tech_lef
    read_lef $model_lef
  }
  read_verilog $netlist
  link_design ${cell}_wrapper
}

# figures of one session
proc take_figures {path} {
  global period clock_port sdc
  create_clock -name clk_video -period $period [get_ports $clock_port]
  set_propagated_clock [all_clocks]
  set data_inputs [all_inputs -no_clocks]
  set data_outputs [all_outputs]

  # Derates, loads and exceptions are taken from the unconditional lines of
  # the block's constraints. The views were written under them and hold the
  # derates in their setup and hold tables.
  set kept 0
  set constraints [open $sdc]
  foreach line [split [read $constraints] "\n"] {
    if {[regexp {^(set_timing_derate|set_load|set_false_path|set_multicycle_path)\s} $line]} {
      puts "sdc: $line"
      eval $line
      incr kept
    }
  }
  close $constraints
  if {$kept == 0} {
    error "no derate or load line in $sdc"
  }

  # Inputs and outputs are timed in turn, so that a port-to-port path never
  # stands in for a register path.
  set output [open $path w]
  set_input_delay 0.0 -clock clk_video $data_inputs
  foreach port $data_inputs {
    foreach {delay kind} {max setup min hold} {
      set slacks [lmap end [find_timing_paths -from $port -path_delay $delay] {$end slack}]
      if {[llength $slacks]} {
        set value [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]
        puts $output [format "figure %s %s %.5f" [get_full_name $port] $kind $value]
      }
    }
  }
  unset_input_delay -clock clk_video $data_inputs
  set_output_delay 0.0 -clock clk_video $data_outputs
  foreach port $data_outputs {
    foreach {delay kind} {max arrival_max min arrival_min} {
      set arrivals [lmap end [find_timing_paths -to $port -path_delay $delay] {$end data_arrival_time}]
      if {[llength $arrivals]} {
        set value [expr {[tcl::mathfunc::$delay {*}$arrivals] * 1e9}]
        puts $output [format "figure %s %s %.5f" [get_full_name $port] $kind $value]
      }
    }
  }
  puts $output "end [llength $data_inputs] [llength $data_outputs]"
  close $output
}

if {[info exists ::env(CHECK_LIBERTY_SESSION)]} {
  set session $::env(CHECK_LIBERTY_SESSION)
  if {[catch {
    if {$session eq "block"} {
      load_block
    } else {
      load_model
    }
    take_figures [file join $work $session.figures]
  } error]} {
    puts "session $session: $error"
    exit 2
  }
  exit 0
}

# sessions
foreach path [list $tech_lef $cell_lef $cell_lib {*}$macro_lef {*}$macro_lib $sdc \
                  $block_def $block_spef $model_lef $model_lib] {
  if {![file readable $path]} {
    finish FAIL "$block $corner, cannot read $path"
  }
}
file mkdir $work
# The program may be a binary behind a launcher script, and the sessions go
# through the launcher.
set program [info nameofexecutable]
if {[file extension $program] eq ".bin" && [file executable [file rootname $program]]} {
  set program [file rootname $program]
}
set options {-no_init -no_splash -exit}
if {[string match openroad* [file tail $program]]} {
  lappend options -threads $threads
}
foreach session {block model} {
  file delete [file join $work $session.figures]
  set ::env(CHECK_LIBERTY_SESSION) $session
  set log [file join $work $session.log]
  if {[catch {exec $program {*}$options $script > $log 2>@1}]} {
    puts "session $session failed, see $log"
    puts [exec tail -n 5 $log]
    finish FAIL "$block $corner, $session session failed"
  }
}
unset ::env(CHECK_LIBERTY_SESSION)

# read back
foreach session {block model} {
  set path [file join $work $session.figures]
  if {![file readable $path]} {
    finish FAIL "$block $corner, $session session left no figures"
  }
  set file [open $path]
  set complete 0
  set table [dict create]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^figure (\S+) (\S+) (\S+)$} $line -> port kind value]} {
      dict set table [list $port $kind] $value
    } elseif {[regexp {^end } $line]} {
      set complete 1
    } elseif {$line ne ""} {
      finish FAIL "$block $corner, unparsed line in $path: $line"
    }
  }
  close $file
  if {!$complete} {
    finish FAIL "$block $corner, $path is cut short"
  }
  set figures($session) $table
}

# comparison
set rows {}
set missing {}
set ports [dict create]
foreach key [lsort -unique [concat [dict keys $figures(block)] [dict keys $figures(model)]]] {
  lassign $key port kind
  if {![dict exists $figures(block) $key] || ![dict exists $figures(model) $key]} {
    set side [expr {[dict exists $figures(block) $key] ? "model" : "block"}]
    lappend missing "$port $kind: no path in the $side"
    continue
  }
  set block_value [dict get $figures(block) $key]
  set model_value [dict get $figures(model) $key]
  set base [expr {abs($kind eq "setup" ? $period - $block_value : $block_value)}]
  set allowed [expr {max($tolerance, $tolerance_share * $base)}]
  set difference [expr {$model_value - $block_value}]
  lappend rows [list [expr {abs($difference) / $allowed}] $port $kind $block_value $model_value $difference $allowed]
  dict set ports $port 1
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > 1.0} {
    incr over
  }
}

# worst of each kind and overall
set shown [dict create]
foreach kind {setup hold arrival_max arrival_min} {
  set index [lsearch -exact -index 2 $rows $kind]
  if {$index >= 0} {
    set row [lindex $rows $index]
    dict set shown [lrange $row 1 2] $row
  }
}
foreach row [lrange $rows 0 5] {
  dict set shown [lrange $row 1 2] $row
}
puts [format "%-28s %-12s %10s %10s %10s %9s" port figure block model difference allowed]
foreach row [lsort -real -decreasing -index 0 [dict values $shown]] {
  lassign $row ratio port kind block_value model_value difference allowed
  puts [format "%-28s %-12s %10.3f %10.3f %+10.3f %9.3f" $port $kind $block_value $model_value $difference $allowed]
}
foreach line $missing {
  puts "missing $line"
}

if {[llength $rows] == 0} {
  finish FAIL "$block $corner, no figures compared"
}
set compared "[dict size $ports] ports, [llength $rows] figures compared"
lassign [lindex $rows 0] ratio port kind block_value model_value difference allowed
set worst [format "worst %+.3f ns on %s %s (%.3f allowed)" $difference $port $kind $allowed]
if {$over || [llength $missing]} {
  finish FAIL "$block $corner, $compared, $over over tolerance, [llength $missing] missing, $worst"
}
finish PASS "$block $corner, $compared, $worst"
