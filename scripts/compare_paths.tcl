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

# apply netlist or load edits from a file, when asked
# The edits stand in for one difference between the layouts, so its share of the slack can be timed alone.
# Nets and cells that the edits make have no wire or place, so the highest ids before them are kept.
set edited_net_id 0x7fffffff
set edited_inst_id 0x7fffffff
if {[info exists ::env(PATHS_EDITS)]} {
  set edited_net_id -1
  set edited_inst_id -1
  foreach net [[ord::get_db_block] getNets] {
    set edited_net_id [expr {max($edited_net_id, [$net getId])}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set edited_inst_id [expr {max($edited_inst_id, [$inst getId])}]
  }
  puts "compare_paths: edits from $::env(PATHS_EDITS)"
  source $::env(PATHS_EDITS)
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

# report chosen start and end pairs as well, when asked
# The worst path to an endpoint can start at another register in each layout, so the other layout's pairs are timed here too.
if {[info exists ::env(PATHS_PAIRS)]} {
  set pairs_text ""
  set source [open $::env(PATHS_PAIRS)]
  foreach line [split [read $source] \n] {
    if {![llength $line]} {
      continue
    }
    lassign $line from to
    set start [get_cells -quiet $from]
    set end [get_cells -quiet $to]
    if {[llength $start] != 1 || [llength $end] != 1} {
      error "compare_paths: FAIL, the pair $from to $to is not two registers of this layout"
    }
    with_output_to_variable pair {
      report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
        -fields {slew cap input_pins nets fanout} -digits 3
    }
    if {![regexp {slack \((MET|VIOLATED)\)} $pair]} {
      error "compare_paths: FAIL, no timed path from $from to $to"
    }
    append pairs_text $pair \n
    append text $pair \n
  }
  close $source
  set report [open $out_dir/pairs.rpt w]
  puts $report $pairs_text
  close $report
  puts "compare_paths: [regexp -all {slack \((MET|VIOLATED)\)} $pairs_text] chosen pairs written"
}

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

# add the other loads of the path's nets
# Loads off the path set the driver's delay, and a buffer added by repair hides them, so they are listed with places.
foreach net_name [dict keys $nets] {
  foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    set owner [get_cells -of_objects $load]
    if {![dict exists $cells [get_full_name $owner]]} {
      dict set cells [get_full_name $owner] $owner
      dict set roles [get_full_name $owner] load
    }
  }
}

# write the slew of every pin of those cells
set table [open $out_dir/pins.tsv w]
puts $table "cell\trole\tpin\tdirection\tnet\tslew_rise\tslew_fall"
foreach name [lsort [dict keys $cells]] {
  if {[dict get $roles $name] eq "load"} {
    continue
  }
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
set loads [llength [lsearch -all [dict values $roles] load]]
puts "compare_paths: [expr {[dict size $cells] - $loads}] cells written to $out_dir/pins.tsv, $loads off-path loads left out"

# report their nets with drivers, loads and capacitance
set report [open $out_dir/nets.rpt w]
foreach name [lsort [dict keys $nets]] {
  with_output_to_variable text {report_net -digits 4 $name}
  puts $report $text
}
close $report
puts "compare_paths: [dict size $nets] nets written to $out_dir/nets.rpt"

# write the places of those cells, and of the cells named by PATHS_NEAR
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set near {}
if {[info exists ::env(PATHS_NEAR)]} {
  foreach inst [$block getInsts] {
    if {[string match $::env(PATHS_NEAR) [$inst getName]] && ![dict exists $cells [$inst getName]]} {
      lappend near [$inst getName]
    }
  }
}
set table [open $out_dir/places.tsv w]
puts $table "cell\trole\tmaster\tx\ty\twidth\theight\torient\tplaced"
set unplaced {}
foreach name [concat [lsort [dict keys $cells]] [lsort $near]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "compare_paths: FAIL, no instance $name in the database"
  }
  set placed [$inst isPlaced]
  if {!$placed && [$inst getId] <= $edited_inst_id} {
    error "compare_paths: FAIL, instance $name is not placed"
  } elseif {!$placed} {
    lappend unplaced $name
  }
  set box [$inst getBBox]
  set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : "near"}]
  puts $table [join [list $name $role [[$inst getMaster] getName] \
    [format %.3f [expr {[$box xMin] / double($micron)}]] [format %.3f [expr {[$box yMin] / double($micron)}]] \
    [format %.3f [expr {[$box getDX] / double($micron)}]] [format %.3f [expr {[$box getDY] / double($micron)}]] \
    [$inst getOrient] $placed] \t]
}
close $table
puts "compare_paths: [expr {[dict size $cells] + [llength $near]}] places written to $out_dir/places.tsv"
if {[llength $unplaced]} {
  puts "compare_paths: [llength $unplaced] cells made by the edits are unplaced: $unplaced"
}

# write the routed length of their nets
set table [open $out_dir/wires.tsv w]
puts $table "net\tlength_um\tpins"
set unrouted {}
foreach name [lsort [dict keys $nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "compare_paths: FAIL, no net $name in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [format %.3f [expr {[$wire getLength] / double($micron)}]]
  } elseif {[$net getId] > $edited_net_id} {
    set length -
    lappend unrouted $name
  } else {
    error "compare_paths: FAIL, net $name has no routed wire"
  }
  puts $table [join [list $name $length [llength [$net getITerms]]] \t]
}
close $table
puts "compare_paths: [dict size $nets] routed lengths written to $out_dir/wires.tsv"
if {[llength $unrouted]} {
  puts "compare_paths: [llength $unrouted] nets made by the edits are unrouted: $unrouted"
}
