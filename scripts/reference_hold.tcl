# Hold of one port path in one mode at TT, against each of several budget reference pins
#
# The port budgets count from a register chosen by its mean clock arrival, so two layouts
# whose registers differ may pick different references at equal arrival. This times the
# same path with each reference in turn, to show what the choice alone moves.
# Environment: CLOCK_DB, CLOCK_SPEF, CLOCK_MODE, <MODE>_SDC, PLATFORM_DIR, REFERENCE_CLOCK,
# REFERENCE_PINS (register clock pins), PATH_FROM (input port), PATH_TO (register data pin),
# PATH_MIN_DELAY (the port's minimum input delay in ps, as the mode's constraints give it),
# REFERENCE_REPORT (file for the full paths).

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(CLOCK_MODE)
set timing_corners {TT}
source $flow_dir/corners.tcl

puts "reference_hold: $mode at TT on $::env(CLOCK_DB) with $::env(CLOCK_SPEF)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
define_timing_scenes [list $mode] $timing_corners
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

set port [get_ports $::env(PATH_FROM)]
set endpoint [get_pins $::env(PATH_TO)]
if {[llength $port] != 1 || [llength $endpoint] != 1} {
  error "reference_hold: FAIL, '$::env(PATH_FROM)' or '$::env(PATH_TO)' matches no single object"
}

# the path as the mode's own constraints time it
proc path_figures {label port endpoint} {
  with_output_to_variable text {
    report_checks -path_delay min -from $port -to $endpoint -format full_clock_expanded -digits 3
  }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "reference_hold: FAIL, no slack for $label in:\n$text"
  }
  set crpr 0.0
  regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  puts [format "reference_hold: %-60s slack %8.3f ps, reconvergence credit %7.3f ps" $label $slack $crpr]
  return $text
}
# the reference that the mean-arrival procedure picks in this session
set picked [at_mean_arrival $::env(REFERENCE_CLOCK)]
set at [lsearch $picked -reference_pin]
if {$at < 0} {
  error "reference_hold: FAIL, the mean-arrival procedure gave no reference pin: '$picked'"
}
set picked_pin [get_full_name [lindex $picked $at+1]]
puts "reference_hold: the mean-arrival procedure picks $picked_pin for $::env(REFERENCE_CLOCK) at TT"
set text [path_figures "constraints of $mode" $port $endpoint]
set report_dir [file dirname $::env(REFERENCE_REPORT)]
file mkdir $report_dir
set file [open $::env(REFERENCE_REPORT) w]
puts $file "== constraints of $mode\n$text"

# the same path with each reference in turn, the delay left as it is
foreach pin $::env(REFERENCE_PINS) {
  set reference [get_pins $pin]
  if {[llength $reference] != 1} {
    error "reference_hold: FAIL, reference pin '$pin' matches no single pin"
  }
  set_input_delay -clock [get_clocks $::env(REFERENCE_CLOCK)] -reference_pin $reference \
    -min $::env(PATH_MIN_DELAY) $port
  set text [path_figures "reference $pin" $port $endpoint]
  puts $file "== reference $pin\n$text"
}
close $file
puts "reference_hold: done, paths in $::env(REFERENCE_REPORT)"
