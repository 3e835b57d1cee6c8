# Port paths of the hand-off constraints in OpenSTA

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set constraints $::env(CHECK_SDC)
set report_file $::env(CHECK_REPORT)

# stub set_dont_use, which the shared library setup calls and OpenSTA lacks
proc set_dont_use {args} {}

# read the cells of one corner and the routed netlist, with nothing of the sign-off installation
puts "check_handoff_ports: $mode at $corner with $constraints"
set timing_corners [list $corner]
source $flow_dir/corners.tcl
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_TOP)
set_mode $mode
define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [concat [dict get $corner_libraries $corner] [list $macro_liberty]]

# record the reach of every false path while the constraints are read
# A port path that one of them covers is untimed on purpose and is not counted.
set false_paths {}
proc object_names {objects} {
  lmap object $objects {
    expr {[sta::object_type $object] eq "Clock" ? "clock [get_name $object]" : [get_full_name $object]}
  }
}
rename set_false_path set_false_path_as_read
proc set_false_path {args} {
  global false_paths
  set reach [dict create checks {max min} from {} to {} other 0]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set option [lindex $args $index]
    switch -exact -- $option {
      -setup {dict set reach checks max}
      -hold {dict set reach checks min}
      -from - -to {dict set reach [string range $option 1 end] [object_names [lindex $args [incr index]]]}
      default {dict set reach other 1}
    }
  }
  lappend false_paths $reach

  # Pass the call on as a plain list, because OpenSTA's warnings parse the calling command's text as one.
  uplevel 1 [linsert $args 0 set_false_path_as_read]
}

# read the hand-off constraints as chip integration does, and fail on any complaint
set ::timing_corner $corner
set sdc_log $report_file.sdc.log
log_begin $sdc_log
set failed [catch {read_sdc -mode $mode $constraints} message]
log_end
set file [open $sdc_log]
set complaints [regexp -all -inline -line {^(?:Warning|Error)[^\n]*} [read $file]]
close $file
if {$failed || [llength $complaints]} {
  if {$failed} {
    puts "check_handoff_ports: $message"
  }
  foreach complaint $complaints {
    puts "check_handoff_ports: $complaint"
  }
  error "check_handoff_ports: FAIL, $constraints is not read cleanly"
}
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# tell whether a false path covers a port path, given the port and the names of the register and its pin
proc covered {check port register} {
  global false_paths
  foreach reach $false_paths {
    if {[dict get $reach other] || $check ni [dict get $reach checks]} {
      continue
    }
    set from [dict get $reach from]
    set to [dict get $reach to]
    set register_in_to [llength [lmap name $register { expr {$name in $to ? 1 : [continue]} }]]
    set register_in_from [llength [lmap name $register { expr {$name in $from ? 1 : [continue]} }]]
    if {$port in $from && ($to eq {} || $register_in_to)} {
      return 1
    }
    if {$port in $to && ($from eq {} || $register_in_from)} {
      return 1
    }
  }
  return 0
}

# collect the registers and macros
set registers {}
foreach cell [concat [all_registers -cells] [get_cells -hierarchical * -filter "is_macro"]] {
  dict set registers [get_full_name $cell] 1
}
puts "check_handoff_ports: [dict size $registers] registers and macros"

# sort each port path into timed, covered by a false path, at an unclocked register, or unconstrained
# A register behind a clock gate whose ENA or SE is held at 1 sees no rising clock edge in OpenSTA, so its port
# paths stay untimed whatever the port budgets say. They are counted apart from the unconstrained ones, because
# the fix lies in the clock path, and both fail the check.
set tally [dict create max [dict create timed 0 false 0 unclocked 0 unconstrained 0] \
             min [dict create timed 0 false 0 unclocked 0 unconstrained 0]]
set examples {}
proc sort_path {check kind port register timed unclocked} {
  global tally examples
  if {$timed} {
    set outcome timed
  } elseif {[covered $check $port $register]} {
    set outcome false
  } elseif {$unclocked} {
    set outcome unclocked
  } else {
    set outcome unconstrained
  }
  if {$outcome in {unclocked unconstrained}} {
    regsub {\[[0-9]+\]$} $port {} bus
    if {![dict exists $examples $outcome $bus]} {
      dict set examples $outcome $bus "$check $kind $port [lindex $register 0]"
    }
  }
  dict update tally $check counts {
    dict incr counts $outcome
  }
}

# find the register and macro pins that each input reaches
set started [clock seconds]
set inputs {}
foreach port [all_inputs -no_clocks] {
  set ends {}
  foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled] {
    if {[sta::object_type $pin] eq "Pin" && ![get_property $pin is_register_clock]
        && [dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ends [get_full_name $pin]
    }
  }
  if {[llength $ends]} {
    dict set inputs [get_full_name $port] $ends
  }
}

# take the paths of a set of input ports, as timed or as reached without a check
# A path without a check from a clocked port arrival shows that the register, not the port, is untimed.
proc input_paths {ports check depth} {
  set found {}
  foreach path [find_timing_paths -from $ports -path_delay $check -unconstrained -group_path_count 1000000 \
                  -endpoint_path_count $depth -unique_paths_to_endpoint] {
    set pair [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {![$path is_unconstrained]} {
      dict set found $pair timed
    } elseif {[get_property $path startpoint_clock] ni {"" NULL} && ![dict exists $found $pair]} {
      dict set found $pair reached
    }
  }
  return $found
}

# search all ports at once, then port by port where an endpoint had more paths than the first search kept
set ports [get_ports [dict keys $inputs]]
foreach check {max min} {
  set found [input_paths $ports $check 50]
  dict for {name ends} $inputs {
    if {[llength [lmap end $ends { expr {[dict exists $found [list $name $end]] ? [continue] : $end} }]]} {
      set found [dict merge $found [input_paths [get_ports $name] $check 1]]
    }
    foreach end $ends {
      set outcome [expr {[dict exists $found [list $name $end]] ? [dict get $found [list $name $end]] : ""}]
      set register [list $end [string range $end 0 [expr {[string last / $end] - 1}]]]
      sort_path $check input $name $register [expr {$outcome eq "timed"}] [expr {$outcome eq "reached"}]
    }
  }
}
puts "check_handoff_ports: inputs sorted after [expr {[clock seconds] - $started}] s"

# sort the paths from registers and macros to each output
# A register with no path to the port at all launches nothing in this session.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set starts {}
  foreach pin [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled] {
    if {[sta::object_type $pin] eq "Pin" && [get_property $pin is_register_clock]
        && [dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
      dict set starts [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  foreach check {max min} {
    dict for {start pin} $starts {
      set paths [find_timing_paths -from $pin -to $port -path_delay $check -unconstrained -group_path_count 1 \
                   -endpoint_path_count 1]
      set timed [llength [lmap path $paths { expr {[$path is_unconstrained] ? [continue] : 1} }]]
      sort_path $check output $name [list $start] [expr {$timed > 0}] [expr {![llength $paths]}]
    }
  }
}
puts "check_handoff_ports: outputs sorted after [expr {[clock seconds] - $started}] s"

# write and print the counts
set untimed 0
set file [open $report_file w]
puts [format "check_handoff_ports: %-6s %8s %8s %10s %14s" check timed false unclocked unconstrained]
foreach check {max min} label {setup hold} {
  set counts [dict get $tally $check]
  set line [format "%-6s %8d %8d %10d %14d" $label {*}[dict values $counts]]
  puts $file $line
  puts "check_handoff_ports: $line"
  incr untimed [expr {[dict get $counts unclocked] + [dict get $counts unconstrained]}]
}
dict for {outcome buses} $examples {
  foreach example [lrange [dict values $buses] 0 19] {
    puts $file "$outcome $example"
    puts "check_handoff_ports: $outcome $example"
  }
}
close $file
if {$untimed} {
  error "check_handoff_ports: FAIL $mode $corner, $untimed unclocked or unconstrained port paths"
}
puts "check_handoff_ports: PASS $mode $corner, every port path timed or covered by a false path"
