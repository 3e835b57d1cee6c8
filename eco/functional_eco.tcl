# Functional ECO on the released layout

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/corners.tcl
set design $::env(DESIGN_TOP)
set start_dir $::env(ECO_START_DIR)
set out_dir $::env(ECO_EDIT_DIR)
file mkdir $out_dir/reports
set report [open $out_dir/reports/functional_eco.rpt w]

proc note {line} {
  global report
  puts "functional_eco: $line"
  puts $report $line
  flush $report
}

# read the released layout and the edit list
read_db $start_dir/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_EDITS)
note "read $start_dir/$design.odb and $::env(ECO_EDITS)"

# time every mode at every corner, as the routing stage does
set ::clock_tree_built 1
define_timing_scenes $timing_modes $timing_corners
foreach mode $timing_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
source $platform/setRC.tcl
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment

# note every cell's master and place, to tell the changes afterwards
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc worst_slack {scene delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc released_moves {stage} {
  global block cells_before
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
      incr count
      puts "functional_eco: $stage moved $name"
    }
  }
  return $count
}

proc note_slacks {stage} {
  global timing_modes timing_corners
  foreach mode $timing_modes {
    set_mode $mode
    foreach corner $timing_corners {
      set scene ${mode}_[string tolower $corner]
      note [format "%s: %-9s setup %7.1f ps, hold %7.1f ps" $stage $scene [worst_slack $scene max] \
        [worst_slack $scene min]]
    }
  }
  set_mode func
}

# take the fill out and open the routing for incremental changes
remove_fillers
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "functional_eco: FAIL, no cell $name in the released layout"
  }
  return $inst
}

# create the new nets, then resolve every reference of the edit list to a net
set new_nets {}
foreach name $eco_new_nets {
  dict set new_nets $name [odb::dbNet_create $block $name]
}

# A port that the released layout reads through an inverter only gets a buffer of its own for the patch,
# so that no new gate sits on a port net.
set port_buffers {}
proc resolve {reference} {
  global block new_nets port_buffers db route_port_buffer
  lassign $reference kind first second
  switch $kind {
    port {
      if {![dict exists $port_buffers $first]} {
        set port_net [$block findNet $first]
        if {$port_net eq "NULL"} {
          error "functional_eco: FAIL, no net on port $first"
        }
        set index [dict size $port_buffers]
        set buffer [odb::dbInst_create $block [$db findMaster $route_port_buffer] "eco_port_buffer_$index"]
        set net [odb::dbNet_create $block "eco_port_net_$index"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        touch $port_net
        touch $net
        dict set port_buffers $first [list $buffer $net]
      }
      return [lindex [dict get $port_buffers $first] 1]
    }
    new {
      return [dict get $new_nets $first]
    }
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        error "functional_eco: FAIL, no net $first in the released layout"
      }
      return $net
    }
    pin {
      set net [[[find_inst $first] findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "functional_eco: FAIL, pin $first/$second has no net"
      }
      return $net
    }
  }
  error "functional_eco: FAIL, unknown reference $reference"
}

proc connect_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional_eco: FAIL, [$inst getName] has no pin $pin"
  }
  set net [resolve $reference]
  $iterm connect $net
  touch $net
}

# copy the new gates
foreach entry $eco_new_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional_eco: FAIL, no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    connect_pin $inst $pin $reference
  }
}
note "[llength $eco_new_cells] gates copied from the patched netlist"

# move the changed register inputs onto their new cones
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  connect_pin [find_inst $name] $pin $reference
}
note "[llength $eco_reconnect] register inputs moved to their new cones"

# sweep the gates that only the replaced cones read
set removed 0
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getInst] getName] ni $eco_removed} {
          error "functional_eco: FAIL, $name still drives [[$load getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "functional_eco: FAIL, $name still drives a port"
      }
    }
  }
}
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
note "$removed gates swept, $emptied nets left without pins removed"

# place a new cell where its placed neighbours pull it
proc neighbour_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# create the new flops with their functional pins
set new_flops {}
foreach entry $eco_new_flops {
  lassign $entry name master_name pins group
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional_eco: FAIL, no master $master_name"
  }
  # Name the flop as the released flops are stored, with escaped brackets, so that the DEF, the netlist
  # and the parasitics agree on it.
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  foreach {pin reference} $pins {
    connect_pin $inst $pin $reference
  }
  lappend new_flops [list $inst $group $name]
}

# spread the new cells over their neighbours, a few passes for the ones that meet only new cells
set new_insts {}
foreach entry $eco_new_cells {
  lappend new_insts [$block findInst [lindex $entry 0]]
}
foreach entry $new_flops {
  lappend new_insts [lindex $entry 0]
}
dict for {port entry} $port_buffers {
  lappend new_insts [lindex $entry 0]
}
for {set pass 0} {$pass < 8} {incr pass} {
  set waiting 0
  foreach inst $new_insts {
    if {[$inst isPlaced]} {
      continue
    }
    set centre [neighbour_centre $inst]
    if {$centre eq {}} {
      incr waiting
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {$waiting == 0} {
    break
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "functional_eco: FAIL, [$inst getName] has no placed neighbour"
  }
}

# read the scan chains in shift order
set chains {}
set chain_of {}
set excluded_lines {}
set current ""
set chain_file [open $::env(ECO_CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    chain {
      set current [lindex $words 1]
      dict set chains $current header [lrange $words 0 3]
      dict set chains $current elements {}
    }
    flop {
      dict with chains $current {
        lappend elements [list flop [lindex $words 2] [lindex $words 3] [lindex $words 4] [lindex $words 5]]
      }
      dict set chain_of [lindex $words 5] $current
    }
    lockup {
      dict with chains $current {
        lappend elements [list lockup [lindex $words 2] - [lindex $words 4] [lindex $words 5]]
      }
    }
    excluded {
      lappend excluded_lines $line
    }
    default {
      error "functional_eco: FAIL, unparsed line in $::env(ECO_CHAINS_IN): $line"
    }
  }
}
close $chain_file

# hang each new flop on the clock leaf of the nearest flop of its clock group, and follow it in that flop's chain
# A leaf takes a few new sinks at most, so that the load and the arrival of its released sinks hardly move.
set leaf_new_sinks 4
set leaf_loads {}
foreach entry $new_flops {
  lassign $entry inst group flop_name
  lassign [$inst getLocation] fx fy
  set best ""
  set best_distance 0
  foreach name $group {
    if {![dict exists $chain_of $name]} {
      continue
    }
    set chain [dict get $chain_of $name]
    set elements [dict get $chains $chain elements]
    set position [lsearch -exact -index 4 $elements $name]
    if {$position == [llength $elements] - 1} {
      continue
    }
    set other [find_inst $name]
    set leaf [[[$other findITerm CLK] getNet] getName]
    if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= $leaf_new_sinks} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $fx) + abs($oy - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_name $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "functional_eco: FAIL, no neighbour in the clock group of $flop_name"
  }
  set clock_net [[$best findITerm CLK] getNet]
  dict incr leaf_loads [$clock_net getName]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  set enable_net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  touch $enable_net

  # take over the scan input of the element after the neighbour
  set chain [dict get $chain_of $best_name]
  set elements [dict get $chains $chain elements]
  set position [lsearch -exact -index 4 $elements $best_name]
  set next [lindex $elements [expr {$position + 1}]]
  set next_inst [find_inst [lindex $next 4]]
  set next_pin [expr {[lindex $next 0] eq "flop" ? "SI" : "D"}]
  set next_iterm [$next_inst findITerm $next_pin]
  set scan_net [$next_iterm getNet]
  $next_iterm disconnect
  [$inst findITerm SI] connect $scan_net
  set output_net [[$inst findITerm QN] getNet]
  $next_iterm connect $output_net
  touch $scan_net
  touch $output_net
  lassign [lindex $elements $position] kind clock edge
  set elements [linsert $elements [expr {$position + 1}] \
    [list flop $clock $edge [[$inst getMaster] getName] $flop_name]]
  dict set chains $chain elements $elements
  dict set chain_of $flop_name $chain
  note "flop $flop_name on [$clock_net getName], after $best_name in chain $chain, before [lindex $next 4]"
}

# write the chains with the new flops
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT flops N lockups N, then one line per element in shift order"
puts $chain_file "# flop POSITION CLOCK EDGE MASTER INSTANCE, lockup - CLOCK - MASTER INSTANCE"
puts $chain_file "# every flop drives the next scan input from QN, so each flop inverts the shifted data"
puts $chain_file "# generated by eco/functional_eco.tcl from $::env(ECO_CHAINS_IN)"
set lengths {}
dict for {chain content} $chains {
  set elements [dict get $content elements]
  set flops [llength [lsearch -all -index 0 $elements flop]]
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  lappend lengths $flops
  puts $chain_file "[join [dict get $content header] " "] flops $flops lockups $lockups"
  set position 0
  foreach element $elements {
    lassign $element kind clock edge master name
    if {$kind eq "flop"} {
      puts $chain_file "flop $position $clock $edge $master $name"
      incr position
    } else {
      puts $chain_file "lockup - $clock - $master $name"
    }
  }
}
foreach line $excluded_lines {
  puts $chain_file $line
}
close $chain_file
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
note "chain lengths $shortest to $longest flops"
if {$longest > $shortest * (1.0 + $scan_length_tolerance)} {
  error "functional_eco: FAIL, chain lengths $shortest to $longest differ by more than $scan_length_tolerance"
}

# legalize the new cells with every released cell locked
global_connect
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[dict exists $cells_before [$inst getName]] && $status ni {FIXED LOCKED COVER}} {
    lappend locked [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose
released_moves "placement"

# route the patch globally and time it on those routes
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt
estimate_parasitics -global_routing
note_slacks "patched"
released_moves "global route"

# Repair the patch alone: released cells and the nets that the patch left alone can't change,
# so that no released path is padded or resized. Setup repair only sizes the copied gates, since buffers
# gained nothing on these paths, and it leaves out the near-miss finish, which may touch the clock tree.
set released_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    lappend released_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $released_nets {
  $net setDoNotTouch 1
}
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus LOCKED
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_last_gasp -skip_cell_moves
unset_dont_use $library_hold_cells
repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves
set_dont_use $library_hold_cells
released_moves "repair"
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $released_nets {
  $net setDoNotTouch 0
}

# sort the changes
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
note "[llength $added] cells added, $removed removed, [llength $resized] resized, [llength $moved] moved"
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "added: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach inst [concat $moved $resized] {
  lassign [dict get $cells_before [$inst getName]] master x y
  note "released cell [$inst getName] $master at ($x, $y) is now [[$inst getMaster] getName] at ([join [$inst getLocation] {, }])"
}
if {[llength $moved] > 0 || [llength $resized] > 0} {
  error "functional_eco: FAIL, a released cell was moved or resized"
}

# route the touched nets again
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  puts $report "rerouted: $name"
}
note "rerouting $rerouted nets"
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
note_slacks "repaired"
detailed_route -output_drc $out_dir/reports/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
file delete -force $out_dir/reports/drc_check.rpt
detailed_route -check_only -output_drc $out_dir/reports/drc_check.rpt
set violations 0
if {[file exists $out_dir/reports/drc_check.rpt]} {
  set check [open $out_dir/reports/drc_check.rpt]
  set violations [regexp -all -line {^violation type} [read $check]]
  close $check
}
note "$violations router violations after the incremental route"
if {$violations > 0} {
  error "functional_eco: FAIL, $violations router violations after the incremental route"
}

# fill the rows again and write the routed layout with the list of nets that the patch changed
# The router also redraws pin patches and short stubs of nets that the patch left alone, so the next step
# gives those nets their released wires back.
filler_placement $finish_fillers
global_connect
check_placement -verbose
write_def $out_dir/routed.def
set touched_file [open $out_dir/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
note "wrote $out_dir/routed.def and $out_dir/touched_nets.txt"
close $report
