# Setup paths by group at one corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set timing_corners [list $corner]
source $flow_dir/corners.tcl

# read the layout, with its parasitics once routed
puts "path_groups: $mode at $corner on $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
if {$::env(CLOCK_SPEF) ne ""} {
  set ::clock_tree_built 1
}
define_timing_scenes [list $mode] $timing_corners
if {$::env(CLOCK_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(CLOCK_SPEF)
} else {
  source $flow_dir/settings/place.tcl
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# write the worst path of every endpoint within the window
set window $::env(PATHS_WINDOW)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
set out [open $::env(PATHS_TSV) w]
puts $out "startpoint\tendpoint\tstart_clock\tend_clock\tslack_ps\tarrival_ps\trequired_ps\tcells"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set points [get_property $path points]
  puts $out [join [list [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [format %.1f [get_property $path slack]] [format %.1f [get_property $path arrival]] \
    [format %.1f [get_property $path required]] [expr {[llength $points] / 2}]] \t]
}
close $out

# full reports of the worst paths
report_checks -path_delay max -group_path_count $::env(PATHS_REPORTED) -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(PATHS_REPORT)
with_output_to_variable text {report_worst_slack -max -digits 1}
puts "path_groups: [llength $paths] endpoints within $window ps, $text"
