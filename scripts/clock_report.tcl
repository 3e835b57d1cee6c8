# Clock skew and insertion delay

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set timing_corners [list $corner]
source $flow_dir/corners.tcl
set skew_limit 80.0
set slew_limit 60.0
set slew_corner TT
set insertion_limits {clk_cfg 420.0 * 350.0}

# read the layout and time it in one mode at one corner
puts "clock_report: $mode at $corner on $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
define_timing_scenes [list $mode] [list $corner]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# take the latency of every register's active edge, midway between early and late arrival
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
  set latencies {}
  set slews {}
  foreach edge {rise fall} edge_time [list $rise $fall] {
    set pins [all_registers -${edge}_clock $clock -clock_pins]
    foreach pin $pins {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "clock_report: FAIL $name reaches [get_full_name $pin] with no arrival"
        set failed 1
        continue
      }
      lappend latencies [expr {($early + $late) / 2.0 - $edge_time}]
      lappend slews [get_property $pin slew_max]
    }
  }
  if {[llength $latencies] == 0} {
    puts "clock_report: FAIL $name reaches no register"
    set failed 1
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$high - $low}]
  foreach {pattern limit} $insertion_limits {
    if {[string match $pattern $name]} {
      break
    }
  }
  set slew [tcl::mathfunc::max {*}$slews]
  set verdict PASS
  if {$skew > $skew_limit || $high > $limit || ($corner eq $slew_corner && $slew > $slew_limit)} {
    set verdict FAIL
    set failed 1
  }
  puts [format "clock_report: %s %s %s %-8s registers %5d insertion %6.1f to %6.1f ps, mean %6.1f (limit %.0f), skew %5.1f ps (limit %.0f), slew %5.1f ps (limit %.0f at %s)" \
          $verdict $mode $corner $name [llength $latencies] $low $high $mean $limit $skew $skew_limit $slew $slew_limit $slew_corner]
}

if {$failed} {
  error "clock_report: FAIL in $mode at $corner"
}
puts "clock_report: PASS in $mode at $corner"
