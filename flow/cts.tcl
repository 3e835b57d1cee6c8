# Clock tree and timing repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/corners.tcl
source $flow_dir/port_buffers.tcl
set place_dir $::env(PLACE_DIR)
set cts_dir $::env(CTS_DIR)
set reports $cts_dir/reports
file mkdir $reports
read_db $place_dir/placed.odb
define_timing_scenes {func} {SS}
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# move each root clock mux beside its clock port
# The placer pulls the muxes south to scan_clk, which would route both functional clocks
# the length of the die before their trees start.
set root_muxes {}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name [get_property $clock sources]]]
  if {$port eq "NULL"} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [[$port getNet] getITerms] {
    set mux [$iterm getInst]
    set width [[$mux getMaster] getWidth]
    if {[$box xMin] <= [$core xMin]} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - $width}]
    }
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    lappend root_muxes $mux
    puts "cts: [$mux getName] moved beside [$port getName]"
  }
}
detailed_placement

# lock the muxes once legal, because timing repair otherwise pulls them back towards scan_clk
foreach mux $root_muxes {
  $mux setPlacementStatus LOCKED
}

# nets of a tree below a net, through buffers, inverters and the root muxes, not through clock gates
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(ICG|SDF|DFF|DLL|DHL)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $found
}

# take the SRAM clock pins off the tree, noting the clock port of each
set port_nets {}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name [get_property $clock sources]]]
  if {$port ne "NULL"} {
    dict set port_nets [get_name $clock] [$port getNet]
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1 || ![get_property $pin is_clock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # A clock gate that drives the pin alone comes off the tree with it, and is hung again ahead of the pin's buffer.
    set gate ""
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
      set gate [$driver getInst]
      set net [[$gate findITerm CLK] getNet]
    }
    set root ""
    dict for {clock port_net} $port_nets {
      if {$net in [tree_nets $port_net]} {
        set root $port_net
      }
    }
    if {$root eq ""} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is on no tree of a clock port"
    }
    if {$gate eq ""} {
      lappend macro_clock_pins [list $iterm $root]
    } else {
      lappend macro_clock_pins [list $iterm $root $gate]
      [$gate findITerm CLK] disconnect
    }
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# build the trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  {*}$::env(CTS_TOOL_ARGS)
puts "cts: trees built"

# hang each SRAM clock pin on a buffer of its own, fed like the leaf that clocks the nearest register on the ungated
# part of its tree, so that it is clocked with those registers and its 25 fF slow no leaf
set macro_buffer [$db findMaster $cts_macro_buffer]
set index 0
set gated_pins 0
foreach entry $macro_clock_pins {
  lassign $entry iterm port_net gate
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [tree_nets $port_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![string match SDF* [[[$load getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the tree from [$port_net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  set feed [[[$best getInst] findITerm A] getNet]
  set buffer_x [expr {min($pin_x, [$core xMax] - [$macro_buffer getWidth])}]
  if {$gate eq ""} {
    [$buffer findITerm A] connect $feed
  } else {
    # Feed a gated pin nearer the root by the levels that the gate's delay takes, so that it still arrives with
    # the registers that write and read it, and place the gate beside its buffer in the pin channel.
    for {set level 0} {$level < $cts_macro_gate_levels} {incr level} {
      set upper [$feed getFirstOutput]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
        break
      }
      set feed [[[$upper getInst] findITerm A] getNet]
    }
    [$gate findITerm CLK] connect $feed
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation [expr {max([$core xMin], $buffer_x - [[$gate getMaster] getWidth])}] $pin_y
    $gate setPlacementStatus PLACED
    incr gated_pins
  }
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: $index SRAM clock pins hung on the register trees, $gated_pins of them behind their clock gates"

# give a buffer to every clock gate or mux that drives registers alone
set gate_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match *clock_mux* [$inst getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set buffered 0
    set registers 0
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set buffered 1
      } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        set registers 1
      }
    }
    if {$registers && !$buffered} {
      insert_buffer -net [$net getName] -buffer_cell $cts_gate_buffer \
        -buffer_name gate_clock_buffer_$gate_buffers -net_name gate_clock_net_$gate_buffers
      incr gate_buffers
    }
  }
}
puts "cts: $gate_buffers clock gates given a buffer"

# delay the gated branches of the offset clock that hold output port registers
proc drives_port {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach load [$net getITerms] {
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}
set offset_nets [tree_nets [dict get $port_nets $cts_offset_clock]]
set offsets 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ni $offset_nets} {
    continue
  }
  set outputs 0
  foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
    foreach load [$net getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]] && [drives_port [$load getInst]]} {
        incr outputs
      }
    }
  }
  if {!$outputs} {
    continue
  }
  foreach cell $cts_offset_buffers {
    insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell $cell \
      -buffer_name offset_clock_buffer_$offsets -net_name offset_clock_net_$offsets
  }
  incr offsets
}
puts "cts: $offsets gated branches of $cts_offset_clock with output port registers delayed by [llength $cts_offset_buffers] buffers"

# drive the scan clock from its port, then buffer it midway between the root muxes so that it reaches both at one time
set scan_port [$block findBTerm $cts_scan_clock]
set scan_box [[lindex [$scan_port getBPins] 0] getBBox]
insert_buffer -net [[$scan_port getNet] getName] -buffer_cell $cts_scan_buffer \
  -location [list [ord::dbu_to_microns [$scan_box xMin]] [ord::dbu_to_microns [expr {[$core yMin] + 1000}]]] \
  -buffer_name scan_clock_port_buffer -net_name scan_clock_port_net
set port_buffer [[lindex [[$scan_port getNet] getITerms] 0] getInst]
set scan_net [[$port_buffer findITerm Y] getNet]
set loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set x 0
set y 0
foreach iterm $loads {
  lassign [$iterm getAvgXY] - pin_x pin_y
  set x [expr {$x + $pin_x / [llength $loads]}]
  set y [expr {$y + $pin_y / [llength $loads]}]
}
insert_buffer -net [$scan_net getName] -buffer_cell $cts_scan_buffer \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name scan_clock_buffer -net_name scan_clock_net
puts "cts: $cts_scan_clock buffered at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

# group the registers by the functional tree that clocks them, a generated clock by the tree of its gate
set ::clock_tree_built 1
define_timing_scenes {func shift} {SS}
select_mode func
set groups {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set tree $name
  if {![dict exists $port_nets $name]} {
    set gate [[$block findInst [get_name [get_cells -of_objects [get_property $clock sources]]]] findITerm CLK]
    dict for {port_clock net} $port_nets {
      if {[$gate getNet] in [tree_nets $net]} {
        set tree $port_clock
      }
    }
  }
  dict lappend groups $tree {*}[lmap pin [all_registers -rise_clock $clock -clock_pins] {get_full_name $pin}]
}

# mean latency of a group of register clock pins in shift, where scan_clk drives every tree
proc shift_mean {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text "report_arrival -scene shift_ss -digits 3 {$pin}"
    if {![regexp {\(scan_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "cts: no scan_clk arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

# delay the earlier functional tree behind its root muxes until scan_clk reaches both together
for {set round 0} {$round < $cts_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {tree pins} $groups {
    dict set arrivals $tree [shift_mean $pins]
  }
  set order [lsort -real -stride 2 -index 1 $arrivals]
  set early [lindex $order 0]
  set gap [expr {[lindex $order end] - [lindex $order 1]}]
  puts "cts: mean arrivals in shift $arrivals"
  if {$gap <= $cts_balance_tolerance} {
    break
  }
  foreach net [tree_nets [dict get $port_nets $early]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match AO* [[[$driver getInst] getMaster] getName]]} {
      insert_buffer -net [$net getName] -buffer_cell $cts_balance_buffer \
        -buffer_name balance_buffer_${round} -net_name balance_net_${round}
    }
  }
}
detailed_placement

write_db $cts_dir/6_tree.odb

# time the tree in both modes at every corner, with port budgets from the built tree
define_timing_scenes $timing_modes $timing_corners
propagate_clocks $timing_modes
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/latency_before_repair.rpt

# With input hold budgets that one delay cell just meets, buffer the input ports at their pins before hold repair,
# so that the repair counts the buffers' delay, and keep later repairs from taking them out again. Output ports
# get their buffers after the repairs on global routes, as in every other layout.
if {[info exists cts_port_buffers_first] && $cts_port_buffers_first} {
  set port_buffers [buffer_bare_ports $route_port_buffer early_port_ 1]
  set_dont_touch [get_cells early_port_buffer*]
  puts "cts: $port_buffers input ports given a buffer before hold repair"
}

# repair slew and load, then setup at SS, then hold at every corner in both modes
# Setup repair keeps the logic and its pin order, so that the routed netlist stays provable against the RTL.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap

# Size one delay cell for each register of the listed input ports before the general repair, which stacks the
# largest cells there.
if {[info exists cts_port_hold_ports]} {
  set scenes [concat {*}[lmap mode $timing_modes {lmap corner $timing_corners {string cat ${mode}_ [string tolower $corner]}}]]
  set port_margin [expr {[info exists cts_port_hold_margin] ? $cts_port_hold_margin : $cts_hold_margin}]
  set added [add_port_hold_cells $cts_port_hold_ports $cts_port_hold_cells $port_margin $scenes -placement]
  puts "cts: $added delay cells sized for the registers of [join $cts_port_hold_ports]"
  mark_port_hold_nets $cts_port_hold_ports 1
}
set cells_before [llength [$block getInsts]]
unset_dont_use $library_hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $library_hold_cells
if {[info exists cts_port_hold_ports]} {
  mark_port_hold_nets $cts_port_hold_ports 0
}
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement -verbose
global_connect

write_db $cts_dir/7_cts.odb

# report the repaired tree
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/latency.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_tns -digits 1 > $reports/tns.rpt
report_tns -min -digits 1 >> $reports/tns.rpt
report_worst_slack -max -digits 1 >> $reports/tns.rpt
report_worst_slack -min -digits 1 >> $reports/tns.rpt
report_design_area >> $reports/tns.rpt
puts "cts: reports in $reports"
