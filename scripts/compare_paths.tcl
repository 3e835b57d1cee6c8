# Setup paths of one register group, point by point

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set timing_corners [list $corner]
source $flow_dir/corners.tcl

# read the routed layout and its parasitics
puts "compare_paths: $mode at $corner on $::env(CLOCK_DB) with $::env(CLOCK_SPEF)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
define_timing_scenes [list $mode] $timing_corners
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# read parasitics of chosen nets from another extraction on top, when asked
# Each net in such a file replaces the extraction's own, so one cause can be tried at a time.
if {[info exists ::env(PATHS_SPEF_PATCH)]} {
  foreach file $::env(PATHS_SPEF_PATCH) {
    puts "compare_paths: parasitics of some nets from $file"
    read_spef $file
  }
}

# find the launch and capture registers
set starts [get_cells $::env(PATHS_FROM)]
set ends [get_cells $::env(PATHS_TO)]
if {![llength $starts] || ![llength $ends]} {
  error "compare_paths: FAIL, '$::env(PATHS_FROM)' matches [llength $starts] cells and '$::env(PATHS_TO)' [llength $ends]"
}
puts "compare_paths: [llength $starts] launch and [llength $ends] capture registers"

# report the worst path to every capture register
# Three digits keep the rounding of some 70 stages well below the differences being traced.
set out_dir $::env(PATHS_DIR)
file mkdir $out_dir
with_output_to_variable text {
  report_checks -path_delay max -from $starts -to $ends -group_path_count [llength $ends] \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 3
}
set report [open $out_dir/paths.rpt w]
puts $report $text
close $report
with_output_to_variable worst {report_worst_slack -max -digits 3}
puts "compare_paths: [regexp -all {slack \((MET|VIOLATED)\)} $text] paths written, design $worst"

# collect the cells on the reported clock and data paths
set cells {}
set roles {}
set nets {}
foreach line [split $text \n] {
  if {[regexp {^\s.*\s[\^v] (\S+) \(} $line -> name]} {
    set objects [get_pins -quiet $name]
    if {[llength $objects]} {
      set cell [get_cells -of_objects $objects]
      dict set cells [get_full_name $cell] $cell
      dict set roles [get_full_name $cell] path
    } else {
      set objects [get_ports -quiet $name]
    }
    if {![llength $objects]} {
      error "compare_paths: FAIL, no pin or port '$name' in the layout"
    }
    foreach net [get_nets -quiet -of_objects $objects] {
      dict set nets [get_full_name $net] 1
    }
  }
}
if {![dict size $cells]} {
  error "compare_paths: FAIL, no path points read from the report"
}

# add the drivers of their side inputs
# A pin takes the worst slew of all arcs into it, so a side input can set the slew that the path sees.
foreach cell [dict values $cells] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set owner [get_cells -of_objects $driver]
      if {![dict exists $cells [get_full_name $owner]]} {
        dict set cells [get_full_name $owner] $owner
        dict set roles [get_full_name $owner] side
      }
    }
  }
}

# write the slew of every pin of those cells
set table [open $out_dir/pins.tsv w]
puts $table "cell\trole\tpin\tdirection\tnet\tslew_rise\tslew_fall"
foreach name [lsort [dict keys $cells]] {
  foreach pin [get_pins -of_objects [dict get $cells $name]] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {[llength $net] ? [get_full_name $net] : "-"}]
    if {$net_name ne "-"} {
      dict set nets $net_name 1
    }
    puts $table [join [list $name [dict get $roles $name] [get_full_name $pin] $direction $net_name \
      [format %.3f [get_property $pin slew_max_rise]] [format %.3f [get_property $pin slew_max_fall]]] \t]
  }
}
close $table
puts "compare_paths: [dict size $cells] cells written to $out_dir/pins.tsv"

# report their nets with drivers, loads and capacitance
set report [open $out_dir/nets.rpt w]
foreach name [lsort [dict keys $nets]] {
  with_output_to_variable text {report_net -digits 4 $name}
  puts $report $text
}
close $report
puts "compare_paths: [dict size $nets] nets written to $out_dir/nets.rpt"
