# Closure ECO on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/corners.tcl
set design $::env(DESIGN_TOP)
set finish_dir $::env(FINISH_DIR)
set final_dir $::env(FINAL_DIR)
set reports $final_dir/reports
file mkdir $reports
set report [open $reports/eco.rpt w]

# margins may be raised from the environment to try the repair path on a copy
foreach name {eco_setup_margin eco_hold_margin} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}

proc note {line} {
  global report
  puts "eco: $line"
  puts $report $line
  flush $report
}

# read the filled layout with its extracted wires, every mode at every corner
read_db $finish_dir/$design.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
define_timing_scenes $timing_modes $timing_corners
propagate_clocks $timing_modes
source $platform/setRC.tcl
read_spef $finish_dir/$design.spef
note "read $finish_dir/$design.odb and its parasitics, margins setup $eco_setup_margin ps, hold $eco_hold_margin ps"

# list what each scene misses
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

proc scene_figures {} {
  global timing_modes timing_corners
  set figures {}
  foreach mode $timing_modes {
    select_mode $mode
    foreach corner $timing_corners {
      if {[llength [timing_mode_names $mode]] > 1} {
        select_mode $mode $corner
      }
      set scene ${mode}_[string tolower $corner]
      lappend figures [list $scene [worst_slack $scene max] [worst_slack $scene min]]
    }
  }
  select_mode func
  return $figures
}

proc electrical_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all -line {VIOLATED} $text]
}

set before [scene_figures]
set electrical_before [electrical_violations]
set needs_repair [expr {$electrical_before > 0}]
foreach entry $before {
  lassign $entry scene setup hold
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "eco: FAIL, no slack for $scene (setup '$setup', hold '$hold')"
  }
  note [format "before: %-9s setup %7.1f ps, hold %7.1f ps" $scene $setup $hold]
  if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    set needs_repair 1
  }
}
note "before: $electrical_before slew or capacitance violations"

# note every cell's master and place, to tell the changes afterwards
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set added {}
set resized {}
set moved {}
if {$needs_repair} {
  # take the fill out, and keep the routed cells in place while the repair legalizes its own
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

  # repair slew and load, then setup at SS, then hold in both modes at every corner
  # Cell moves are skipped, because they would move routed cells and the clock tree.
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves -skip_last_gasp
  unset_dont_use $library_hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  set_dont_use $library_hold_cells

  # legalize the new and resized cells around the locked ones
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # sort the changes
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

  # drop the wires of every net that meets a changed cell, then route them again
  set touched {}
  foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "rerouting [dict size $touched] nets"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
  file delete -force $reports/eco_drc_check.rpt
  detailed_route -check_only -output_drc $reports/eco_drc_check.rpt
  set violations 0
  if {[file exists $reports/eco_drc_check.rpt]} {
    set check [open $reports/eco_drc_check.rpt]
    set violations [regexp -all -line {^violation type} [read $check]]
    close $check
  }
  note "$violations router violations after the ECO route"
  if {$violations > 0} {
    error "eco: FAIL, $violations router violations after the ECO route"
  }

  # fill the rows again
  filler_placement $finish_fillers
  global_connect
  check_placement -verbose
} else {
  note "every scene within its margins and no electrical violation, so no repair is run"
}
note "[llength $added] cells added, [llength $resized] cells resized, [llength $moved] cells moved"
foreach inst [lrange [concat $added $resized] 0 49] {
  note "changed: [$inst getName] [[$inst getMaster] getName]"
}

# write the final database, DEF and netlist, then extract the wires as the finishing stage does
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_[lindex $library_vts 0]] $finish_fillers] $final_dir/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef
note "wrote $final_dir/$design.odb, .def, .v and .spef"

# time the result on its own extraction
read_spef $final_dir/$design.spef
foreach entry [scene_figures] {
  lassign $entry scene setup hold
  note [format "after:  %-9s setup %7.1f ps, hold %7.1f ps" $scene $setup $hold]
}
note "after: [electrical_violations] slew or capacitance violations"
close $report
