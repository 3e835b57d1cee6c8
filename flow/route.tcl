# Global and detailed routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/corners.tcl
source $flow_dir/port_buffers.tcl
set route_dir $::env(ROUTE_DIR)
set reports $route_dir/reports
file mkdir $reports
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  read_db $::env(CTS_DIR)/7_cts.odb
} else {
  read_db $route_dir/8_global_route.odb
}
set block [ord::get_db_block]
set ::clock_tree_built 1
define_timing_scenes $timing_modes $timing_corners
propagate_clocks $timing_modes
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment

# print the figures that decide whether the route goes on
proc report_stage {stage} {
  global reports block
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
  set figures {}
  foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
    with_output_to_variable text "$command -digits 1"
    lappend figures [lindex $text end]
  }
  set line [format "%s: setup wns %s ps, tns %s ps, hold wns %s ps, tns %s ps, %d cells, %.1f um2" $stage {*}$figures $cells $area]
  puts "route: $line"
  set file [open $reports/stages.rpt a]
  puts $file $line
  close $file
}

if {$step eq "global"} {
  file delete -force $reports/stages.rpt

  # keep the layer above off each SRAM's pin edge, so that its pins are reached along their own layer
  # Where a track of that layer lies over the pins, the router drops vias onto neighbouring pins and shorts them.
  set pin_blockages 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set edge ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {$edge eq ""} {
        set edge [list [$box xMin] [$box xMax]]
      }
      lset edge 0 [expr {min([lindex $edge 0], [$box xMin])}]
      lset edge 1 [expr {max([lindex $edge 1], [$box xMax])}]
    }
    set inst_box [$inst getBBox]
    foreach layer $route_pin_edge_blocked_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [lindex $edge 0] [$inst_box yMin] [lindex $edge 1] [$inst_box yMax]
    }
    incr pin_blockages
  }
  puts "route: pin edges of $pin_blockages SRAMs kept free of $route_pin_edge_blocked_layers"

  # route globally and time on the routes
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage "global route"

  # repair the nets that case analysis holds constant too, such as test_mode into the clock gates
  # The repair passes over a constant net, yet sign-off still checks its slew. Reading the constraints again restores the case analysis.
  foreach mode $timing_modes {
    foreach name [timing_mode_names $mode] {
      set_mode $name
      unset_case_analysis [get_ports $route_constant_ports]
    }
  }
  select_mode func
  repair_design
  define_timing_scenes $timing_modes $timing_corners
  propagate_clocks $timing_modes
  estimate_parasitics -global_routing

  # repair setup at SS, then hold in both modes at every corner
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
  if {[info exists cts_port_hold_ports]} {
    set scenes [concat {*}[lmap mode $timing_modes {lmap corner $timing_corners {string cat ${mode}_ [string tolower $corner]}}]]
    set port_margin [expr {[info exists route_port_hold_margin] ? $route_port_hold_margin : $route_hold_margin}]
    set added [add_port_hold_cells $cts_port_hold_ports $cts_port_hold_cells $port_margin $scenes -global_routing]
    puts "route: $added delay cells added for the registers of [join $cts_port_hold_ports]"
    mark_port_hold_nets $cts_port_hold_ports 1
  }
  unset_dont_use $library_hold_cells
  repair_timing -hold -hold_margin $route_hold_margin
  set_dont_use $library_hold_cells
  if {[info exists cts_port_hold_ports]} {
    mark_port_hold_nets $cts_port_hold_ports 0
  }

  # put a buffer between every port and what it meets but a buffer or inverter
  # This comes after the repairs, which would take such buffers out again.
  set port_buffers [buffer_bare_ports $route_port_buffer port_]
  puts "route: $port_buffers ports given a buffer"

  # legalize and route the changes
  detailed_placement
  check_placement -verbose
  global_route -allow_congestion -congestion_report_file $reports/congestion_repaired.rpt -verbose
  estimate_parasitics -global_routing
  report_stage "global route repaired"

  # stop on overflow, before the long detailed route
  set congestion [open $reports/congestion_repaired.rpt]
  set overflow [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
  puts "route: global route overflow on $overflow gcell edges"
  global_connect
  write_db $route_dir/8_global_route.odb
  if {$overflow > $route_overflow_limit} {
    error "route: the global route overflows on $overflow gcell edges"
  }
} else {
  # route in detail on M1 to M7
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
  file delete -force $reports/drc_check.rpt
  detailed_route -check_only -output_drc $reports/drc_check.rpt
  set violations 0
  if {[file exists $reports/drc_check.rpt]} {
    set check [open $reports/drc_check.rpt]
    set violations [regexp -all -line {^violation type} [read $check]]
    close $check
  }
  puts "route: $violations router violations left"

  # check antennas on the routed wires
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "route: $antennas antenna violations"

  global_connect
  write_db $route_dir/9_route.odb

  # keep the routed layout before fill and ECO as DEF, which sign-off's frozen check starts from
  write_def $route_dir/9_route.def

  # time the routed wires, unless faults of the layout stop the extraction
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "route: no extraction, $message"
  } else {
    write_spef $route_dir/9_route.spef
    read_spef $route_dir/9_route.spef
    report_stage "detailed route"
  }
}
