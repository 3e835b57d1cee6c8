# Routing of a spare-cell patch on the base layout

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/route.tcl
source $flow_dir/library.tcl
set out_dir $::env(ECO_EDIT_DIR)
file mkdir $out_dir/reports
set report [open $out_dir/reports/metal_route.rpt w]

proc note {line} {
  global report
  puts "metal_route: $line"
  puts $report $line
  flush $report
}

# read the base layout, and note every cell's master and place
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
note "read $::env(ECO_START_DB)"
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
source $platform/setRC.tcl
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Open the router's edit session on the base, connect the used spares, and route what they changed.
# Detailed routing of the whole database redraws pin access on nets that no edit touched (2,848 violations
# on this layout), while the session routes only the nets whose pins changed.
follow_edits
source $::env(ECO_EDITS)
note "edits of $::env(ECO_EDITS) applied"
set result [follow_edits -detailed -route_args "-droute_end_iter $route_end_iteration"]
note "edited nets routed: $result"

# no cell may be added, removed, moved, resized or turned
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    note "added: $name"
    incr changed
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    note "changed: $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before] || $changed > 0} {
  error "metal_route: FAIL, the patch changed cells"
}
note "cells: [dict size $cells_before], none added, removed, moved or resized"

# check the routes
file delete -force $out_dir/reports/drc_check.rpt
detailed_route -check_only -output_drc $out_dir/reports/drc_check.rpt
set violations 0
if {[file exists $out_dir/reports/drc_check.rpt]} {
  set check [open $out_dir/reports/drc_check.rpt]
  set violations [regexp -all -line {^violation type} [read $check]]
  close $check
}
note "$violations router violations after routing the edited nets"
if {$violations > 0} {
  error "metal_route: FAIL, $violations router violations after routing the edited nets"
}

# write the routed layout and the nets that the patch edits, for the splice
write_def $out_dir/routed.def
file mkdir $out_dir/session
write_db $out_dir/session/$::env(DESIGN_TOP).odb
set touched [open $out_dir/touched_nets.txt w]
set stream [open $::env(ECO_NETS)]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] ne ""} {
    puts $touched [lindex $line 0]
  }
}
close $stream
close $touched
note "wrote $out_dir/routed.def and $out_dir/touched_nets.txt"
close $report
