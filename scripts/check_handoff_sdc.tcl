# Hand-off constraints against the committed ones

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set timing_corners [list $corner]
source $flow_dir/corners.tcl
set constraints $::env(CHECK_SDC)
set figures_file $::env(CHECK_FIGURES)
set reference_file $::env(CHECK_REFERENCE)
set tolerance 1.0

# read the routed netlist and its parasitics, then the constraints with the tree built
puts "check_handoff_sdc: $mode at $corner with $constraints"
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_TOP)
set ::clock_tree_built 1
set ::timing_corner $corner
set_mode $mode
define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [concat [dict get $corner_libraries $corner] [list $macro_liberty]]
read_spef $::env(CHECK_SPEF)

# read the constraints, and fail on any line that the timer refused or that matched nothing
set sdc_log $figures_file.sdc.log
log_begin $sdc_log
set failed [catch {read_sdc -mode $mode $constraints} message]
log_end
set file [open $sdc_log]
set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} [read $file]]
close $file
if {$failed || [llength $complaints]} {
  if {$failed} {
    puts "check_handoff_sdc: $message"
  }
  foreach complaint $complaints {
    puts "check_handoff_sdc: $complaint"
  }
  error "check_handoff_sdc: FAIL, $constraints is not read cleanly"
}
set_propagated_clock [all_clocks]

# Read the parasitics again, because a load set after them is timed wrongly until then.
read_spef $::env(CHECK_SPEF)

# take the worst slack of a set of paths, or nothing where there is none
proc worst_slack {check args} {
  set paths [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap path $paths { get_property $path slack }]
  if {![llength $slacks]} {
    return {}
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# collect the worst setup and hold slack by path group, capture clock, clock pair and port direction
set figures {}
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach check {max min} label {setup hold} {
  with_output_to_variable text {report_checks -path_delay $check -group_path_count 1 -format slack_only -digits 6}
  foreach {line group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9.]+)$} $text] {
    dict set figures [list $label "group $group"] $slack
  }
  foreach capture $clock_names {
    dict set figures [list $label "to $capture"] [worst_slack $check -to [get_clocks $capture]]
    foreach launch $clock_names {
      set slack [worst_slack $check -from [get_clocks $launch] -to [get_clocks $capture]]
      if {$slack ne ""} {
        dict set figures [list $label "$launch to $capture"] $slack
      }
    }
    set slack [worst_slack $check -from [all_inputs] -to [get_clocks $capture]]
    if {$slack ne ""} {
      dict set figures [list $label "inputs to $capture"] $slack
    }
    set slack [worst_slack $check -from [get_clocks $capture] -to [all_outputs]]
    if {$slack ne ""} {
      dict set figures [list $label "$capture to outputs"] $slack
    }
  }
}

# keep the figures for the comparison
file mkdir [file dirname $figures_file]
set file [open $figures_file w]
dict for {key slack} $figures {
  puts $file [list {*}$key $slack]
}
close $file
puts "check_handoff_sdc: [dict size $figures] figures in $figures_file"
if {$reference_file eq ""} {
  exit
}

# compare with the figures of the committed constraints
set file [open $reference_file]
set reference {}
foreach line [split [string trim [read $file]] \n] {
  dict set reference [lrange $line 0 1] [lindex $line 2]
}
close $file
set keys [lsort -unique [concat [dict keys $reference] [dict keys $figures]]]
set failures 0
puts [format "check_handoff_sdc: %-6s %-28s %12s %12s %10s" check paths committed hand-off difference]
foreach key $keys {
  set before [expr {[dict exists $reference $key] ? [dict get $reference $key] : ""}]
  set after [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
  if {$before eq "" || $after eq ""} {
    set difference missing
    incr failures
  } else {
    set difference [format %.3f [expr {$after - $before}]]
    if {abs($difference) > $tolerance} {
      incr failures
    }
  }
  set shown {}
  foreach value [list $before $after] {
    if {$value eq ""} {
      lappend shown none
    } else {
      lappend shown [format %.3f $value]
    }
  }
  puts [format "check_handoff_sdc: %-6s %-28s %12s %12s %10s" {*}$key {*}$shown $difference]
}
if {$failures} {
  error "check_handoff_sdc: FAIL $mode $corner, $failures of [llength $keys] figures differ by more than $tolerance ps or are missing"
}
puts "check_handoff_sdc: PASS $mode $corner, [llength $keys] figures within $tolerance ps"
