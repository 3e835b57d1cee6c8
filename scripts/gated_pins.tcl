# Gated SRAM clock pins against their registers

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set timing_corners [list $corner]
source $flow_dir/corners.tcl

puts "gated_pins: $mode at $corner on $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
define_timing_scenes [list $mode] [list $corner]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# latency of a clock pin's rising edge, midway between early and late
proc rise_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "gated_pins: FAIL, no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# mean rising latency of the registers that launch into, or capture from, a set of macro pins
proc register_mean {pins direction} {
  if {$direction eq "from"} {
    set cells [get_fanin -to $pins -startpoints_only -only_cells]
  } else {
    set cells [get_fanout -from $pins -endpoints_only -only_cells]
  }
  set latencies {}
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || [get_property $cell ref_name] eq "fakeregfile_128x64"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend latencies [rise_latency $pin]
    }
  }
  if {![llength $latencies]} {
    error "gated_pins: FAIL, no register reaches the pins"
  }
  return [list [llength $latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
}

set failed 0

# every SRAM clock pin hangs on a buffer of its own, behind a clock gate of its own that sits beside it
set block [ord::get_db_block]
set gate_reach 20.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set gate NULL
    if {$buffer ne "NULL" && [string match BUFx12f* [[[$buffer getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
      set gate_net [[[$buffer getInst] findITerm A] getNet]
      set gate [expr {$gate_net eq "NULL" ? "NULL" : [$gate_net getFirstOutput]}]
      if {$gate ne "NULL" && (![string match ICG* [[[$gate getInst] getMaster] getName]] || [llength [$gate_net getITerms]] != 2)} {
        set gate NULL
      }
    }
    if {$gate eq "NULL"} {
      puts "gated_pins: FAIL, [$inst getName]/$pin_name is not driven by a buffer of its own behind a clock gate of its own"
      set failed 1
      continue
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    lassign [[$gate getInst] getLocation] gate_x gate_y
    set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    set verdict [expr {$distance <= $gate_reach ? "" : "FAIL, "}]
    if {$distance > $gate_reach} {
      set failed 1
    }
    puts [format "gated_pins: %s[$inst getName]/%s behind [[$gate getInst] getName] at %.1f um and [[$buffer getInst] getName]" $verdict $pin_name $distance]
  }
}

foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  set name [get_full_name $macro]
  foreach {clock_pin inputs} {rclk {raddr_in* ren_in} wclk {waddr_in* wdata_in* wen_in}} {
    set pin [get_pins $name/$clock_pin]
    set latency [rise_latency $pin]
    lassign [register_mean [get_pins [lmap input $inputs {string cat $name/ $input}]] from] count launch
    set line [format "gated_pins: %s %-40s %s %6.1f ps, launching registers %4d at %6.1f ps, offset %+6.1f ps" \
      $mode $name $clock_pin $latency $count $launch [expr {$latency - $launch}]]
    if {$clock_pin eq "rclk"} {
      lassign [register_mean [get_pins $name/rdata_out*] to] count capture
      append line [format ", capturing registers %4d at %6.1f ps, offset %+6.1f ps" $count $capture [expr {$latency - $capture}]]
    }
    puts $line
  }
}

# worst hold and setup at the macro inputs, and at the clock gates' enables
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
proc macro_pins {macros patterns} {
  set pins {}
  foreach macro $macros {
    foreach pattern $patterns {
      lappend pins {*}[get_pins [get_full_name $macro]/$pattern]
    }
  }
  return $pins
}
set groups [list read_inputs [macro_pins $macros {raddr_in* ren_in}] write_inputs [macro_pins $macros {waddr_in* wdata_in* wen_in}] \
  gate_enables [get_pins -hierarchical *u_*_gate.u_icg/ENA]]
foreach {label pins} $groups {
  foreach delay {min max} {
    set worst ""
    set where ""
    foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      puts "gated_pins: FAIL, no $delay path to the $label"
      set failed 1
      continue
    }
    puts [format "gated_pins: %s %s %-12s %s slack %+7.1f ps at %s, %d pins" $mode $corner $label $delay $worst $where [llength $pins]]
  }
}
if {$failed} {
  error "gated_pins: FAIL"
}
