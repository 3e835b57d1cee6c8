# Hold buffer area by clock pair

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set timing_corners {FF}
source $flow_dir/corners.tcl
set limit_pct 8.0

# read the routed layout and time both modes at FF, where hold binds
puts "hold_buffers: reading $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
define_timing_scenes {func shift} $timing_corners
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  puts "hold_buffers: no parasitics given, wires estimated from the placement"
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# sum the standard cells, leaving out macros, taps and fill
# Hold repair names each of its buffers hold followed by a number.
set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold|port_hold_)\d+$} [$inst getName]]} {
    lappend buffers [list $inst $area]
  }
}
if {$cell_area <= 0} {
  error "hold_buffers: FAIL, no standard cells in $::env(CLOCK_DB)"
}

# name each buffer's clock pair by the worst hold path through it, functional mode first
set pairs {}
set areas {}
set total 0.0
foreach entry $buffers {
  lassign $entry inst area
  set pin [get_pins [$inst getName]/Y]
  set pair ""
  foreach scene {func_ff shift_ff} {
    set paths [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "" || $capture eq ""} {
        continue
      }
      set pair "[get_name $launch] to [get_name $capture] ([lindex [split $scene _] 0])"
      break
    }
  }
  if {$pair eq ""} {
    set pair "no timed path"
  }
  dict incr pairs $pair
  dict set areas $pair [expr {[dict exists $areas $pair] ? [dict get $areas $pair] + $area : $area}]
  set total [expr {$total + $area}]
}

# report by clock pair, then judge the share
set report [open $::env(FINAL_DIR)/reports/hold_buffers.rpt w]
puts $report [format "%-36s %8s %10s %8s" "clock pair" buffers area_um2 share_pct]
dict for {pair count} $pairs {
  set line [format "%-36s %8d %10.2f %8.2f" $pair $count [dict get $areas $pair] [expr {100 * [dict get $areas $pair] / $cell_area}]]
  puts $report $line
  puts "hold_buffers: $line"
}
set share [expr {100 * $total / $cell_area}]
set line [format "%-36s %8d %10.2f %8.2f" total [llength $buffers] $total $share]
puts $report $line
puts $report [format "standard-cell area %.2f um2, limit %.1f%%" $cell_area $limit_pct]
close $report
if {$share > $limit_pct} {
  error [format "hold_buffers: FAIL %.2f%% of %.1f um2 of standard cells (limit %.1f%%)" $share $cell_area $limit_pct]
}
puts [format "hold_buffers: PASS %d buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %.1f%%)" \
        [llength $buffers] $total $share $cell_area $limit_pct]
