# Hand-off constraints

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(HANDOFF_MODE)
set timing_corners $::env(HANDOFF_CORNERS)
source $flow_dir/corners.tcl
set committed_sdc $::env(HANDOFF_SDC)
set database $::env(HANDOFF_DB)
set parasitics $::env(HANDOFF_SPEF)
set output $::env(HANDOFF_OUT)

# read the routed layout with the tree built, then its parasitics, then the committed constraints
# The parasitics come before the constraints, so that at_mean_arrival ranks the registers on extracted wires.
# Every corner is loaded at once. That mixes the corners in a generated clock's latency up to its source, but
# shifts all of its registers alike, so the ranking at each corner holds.
puts "handoff_sdc: $mode at $timing_corners from $committed_sdc, $database and $parasitics"
read_db $database
set ::clock_tree_built 1
set_mode $mode
set scenes {}
foreach corner $timing_corners {
  set scene ${mode}_[string tolower $corner]
  define_scene $scene -mode $mode -liberty [concat [dict get $corner_libraries $corner] [list $macro_liberty]]
  dict set scenes $corner $scene
}
read_spef $parasitics
read_sdc -mode $mode $committed_sdc
set_propagated_clock [all_clocks]

# collect the committed commands, whole across continued lines and braces
set file [open $committed_sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file
set commands {}
set pending ""
foreach line $lines {
  append pending $line
  if {[info complete $pending] && ![regexp {\\$} $pending]} {
    lappend commands $pending
    set pending ""
  } else {
    append pending \n
  }
}
if {$pending ne ""} {
  error "handoff_sdc: FAIL, $committed_sdc ends inside a command"
}

# find the clock gates that this mode holds open
# OpenSTA passes no rising edge through an integrated clock gate whose SE or ENA is held at 1, because the
# Liberty arc that the held pin selects is falling only and switches the plain CLK to GCLK arc off. The
# place-and-route tool passes the edge, so only a plain OpenSTA session loses the registers behind the gate.
set gate_cells [lsort -unique [lmap lib_cell [get_lib_cells */*] {
  expr {[get_property $lib_cell is_clock_gate] ? [get_name $lib_cell] : [continue]}
}]]
set held_pins {}
foreach gate_cell $gate_cells {
  foreach cell [get_cells -quiet -hierarchical * -filter "ref_name == $gate_cell"] {
    set clocked 0
    set held {}
    set fixed {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set value [sta::pin_sim_logic_value $pin]
      if {[get_property $pin is_clock]} {
        set clocked [sta::is_clock $pin]
      } elseif {$value eq "1"} {
        lappend held [get_full_name $pin]
      } elseif {$value eq "0"} {
        lappend fixed [get_full_name $pin]
      }
    }
    if {!$clocked || ![llength $held]} {
      continue
    }
    if {[llength $held] + [llength $fixed] > 1} {
      error "handoff_sdc: FAIL, [get_full_name $cell] has [join [concat $held $fixed] { and }] held, so releasing one input leaves its clock arc conditional"
    }
    lappend held_pins {*}$held
  }
}
puts "handoff_sdc: [llength $held_pins] clock gates held open in $mode"

# early and late arrival of the rising clock at each register clock pin, by corner
# The sinks are those of at_mean_arrival: rising-edge registers, without macros and without cells that drive a clock.
proc clock_sinks {clock_name} {
  global scenes
  set found {}
  set head "($clock_name ^) r "
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set name [get_full_name $pin]
    dict for {corner scene} $scenes {
      with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set found $name $corner [list $early $late]
      }
    }
  }
  dict for {name times} $found {
    if {[dict size $times] != [dict size $scenes]} {
      error "handoff_sdc: FAIL, $name has no $clock_name arrival at every corner"
    }
  }
  return $found
}

# take the register that at_mean_arrival picks at each corner alone
# That is the register nearest the mean arrival, midway between early and late, ties going by name.
proc corner_references {clock_name} {
  global timing_corners
  set sinks [clock_sinks $clock_name]
  if {![dict size $sinks]} {
    error "handoff_sdc: FAIL, $clock_name reaches no register, so its budgets have no reference"
  }
  set references {}
  foreach corner $timing_corners {
    set middles [dict map {name times} $sinks { expr {[tcl::mathop::+ {*}[dict get $times $corner]] / 2.0} }]
    set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
    set ranked [lmap {name middle} $middles { list [expr {abs($middle - $mean)}] $name }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name
    if {[regexp {[\{\}\\]} $name] || [llength [get_pins $name]] != 1} {
      error "handoff_sdc: FAIL, $name can't be named alone in braces"
    }
    dict set references $corner $name
    puts [format "handoff_sdc: %s at %s counts from %s, %.3f ps from the mean of %d registers" \
            $clock_name $corner $name $offset [dict size $middles]]
  }
  return $references
}

# write a budget with its reference, in a switch on the corner where the reference differs by corner
proc budget_command {command variable} {
  global resolved
  set references [dict get $resolved $variable clock_references]
  set clock_name [dict get $resolved $variable clock_name]
  if {[llength [lsort -unique [dict values $references]]] == 1} {
    set options "-clock $clock_name -reference_pin \[get_pins {[lindex [dict values $references] 0]}\]"
    return [string map [list "\{*\}\$$variable" $options] $command]
  }
  set arms {}
  dict for {corner name} $references {
    set options "-clock $clock_name -reference_pin \[get_pins {$name}\]"
    lappend arms "  $corner {[string map [list "\{*\}\$$variable" $options] [string trim $command]]}"
  }
  return "switch -exact -- \$::timing_corner {\n[join $arms \n]\n}"
}

# rewrite the budgets, and keep every other command and comment as committed
set corner_list [join $timing_corners {, }]
set header "# Generated by scripts/handoff_sdc.tcl from $committed_sdc, $database and $parasitics at $corner_list; do not edit."
set written [list $header]
set resolved {}
set split_clocks {}
set guard_at -1
set release_at -1
set budgets 0
foreach command $commands {
  set trimmed [string trim $command]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend written $command
    continue
  }
  if {[regexp {^source\s} $trimmed]} {
    if {![regexp {sdc\.tcl$} $trimmed]} {
      error "handoff_sdc: FAIL, '$trimmed' reads a file that the hand-off can't carry"
    }
    set guard_at [llength $written]
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> variable clock_name]} {
    set references [corner_references $clock_name]
    dict set resolved $variable [dict create clock_name $clock_name clock_references $references]
    if {[llength [lsort -unique [dict values $references]]] == 1} {
      lappend written "# Count $clock_name budgets from the register nearest its mean arrival, the same one at $corner_list."
      continue
    }
    if {$guard_at < 0} {
      set guard_at [llength $written]
    }
    lappend split_clocks $clock_name
    lappend written "# The register nearest the mean $clock_name arrival differs by corner, so each $clock_name budget names the one of the corner timed."
    continue
  }
  set used {}
  foreach variable [dict keys $resolved] {
    if {[string first "\{*\}\$$variable" $command] >= 0} {
      lappend used $variable
    }
  }
  if {[llength $used] > 1} {
    error "handoff_sdc: FAIL, '$trimmed' counts from two clocks"
  }
  if {[llength $used] == 1} {
    set command [budget_command $command [lindex $used 0]]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $command]} {
    error "handoff_sdc: FAIL, no rule resolves '$trimmed'"
  }
  if {[regexp {^set_(input|output)_delay\s} $trimmed]} {
    incr budgets
  }
  lappend written $command
  if {[regexp {^set_case_analysis\s} $trimmed]} {
    set release_at [llength $written]
  }
}

# release the held clock gates after the committed case analysis
if {[llength $held_pins]} {
  if {$release_at < 0} {
    error "handoff_sdc: FAIL, [lindex $held_pins 0] is held at 1 without a case analysis in $committed_sdc"
  }
  set release [list \
    "" \
    "# Release the input that holds each clock gate open, for OpenSTA. It passes no rising edge through an integrated" \
    "# clock gate with SE or ENA held at 1, because the Liberty arc selected then is falling only, and every register" \
    "# behind the gate would go unclocked. With that input at 0 and the other one left free, the gate takes its plain" \
    "# CLK to GCLK arc, the only one with a rising edge, and the registers behind it are clocked as in silicon."]
  foreach pin $held_pins {
    lappend release "set_case_analysis 0 \[get_pins {$pin}\]"
  }
  set written [linsert $written $release_at {*}$release]
  if {$guard_at >= $release_at} {
    incr guard_at [llength $release]
  }
}

# ask for the corner where a reference differs by corner, at the place of the dropped source
if {[llength $split_clocks]} {
  set guard [list \
    "# Name the corner timed in timing_corner ($corner_list) before you read this file, because the register" \
    "# nearest a clock's mean arrival, which its budgets count from, can differ by corner." \
    "if {!\[info exists ::timing_corner\] || \$::timing_corner ni {$timing_corners}} {" \
    "  error \"set timing_corner to one of $timing_corners before reading this file\"" \
    "}"]
  set written [linsert $written $guard_at {*}$guard]
}

# write the hand-off file
file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $written \n]
close $file
puts "handoff_sdc: wrote $output, $budgets port budgets on [dict size $resolved] clocks"
