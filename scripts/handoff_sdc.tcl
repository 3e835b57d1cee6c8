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

# early and late arrival of the rising clock at a pin at one corner, or nothing
proc rising_arrival {clock_name pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [list $early $late]
  }
  return {}
}

# early and late arrival of the rising clock at each register clock pin, by corner
# The sinks are those of at_mean_arrival: rising-edge registers, without macros and without cells that drive a clock.
proc clock_sinks {clock_name} {
  global scenes
  set found {}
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
      set times [rising_arrival $clock_name $pin $scene]
      if {[llength $times]} {
        dict set found $name $corner $times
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

# list the clock gates above a pin that have an input held at 1 in this mode, nearest first
# OpenSTA passes no rising edge through such a gate, so a plain timing session drops every budget that counts
# from a register behind it, without an error.
proc held_gates {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  set cell [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set clock_inputs [lmap input $inputs { expr {[sta::is_clock $input] ? $input : [continue]} }]
  if {![llength $clock_inputs]} {
    return {}
  }
  set clock_input [lindex $clock_inputs 0]
  set above [held_gates $clock_input]
  if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
    foreach input $inputs {
      if {![get_property $input is_clock] && [sta::pin_sim_logic_value $input] eq "1"} {
        set gate [dict create cell [get_full_name $cell] held [get_property $input lib_pin_name] clock_pin [get_full_name $clock_input]]
        return [linsert $above 0 $gate]
      }
    }
  }
  return $above
}

# take the register that at_mean_arrival picks at each corner alone
# That is the register nearest the mean arrival, midway between early and late, ties going by name.
# Behind a held clock gate, the budgets count from the clock input of the topmost such gate instead, and carry
# the register's latency below that pin.
proc corner_references {clock_name} {
  global timing_corners scenes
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
    set reference [dict create register $name pin $name gate {}]
    puts [format "handoff_sdc: %s at %s counts from %s, %.3f ps from the mean of %d registers" \
            $clock_name $corner $name $offset [dict size $middles]]
    set gates [held_gates [get_pins $name]]
    if {[llength $gates]} {
      if {[[lindex [get_clocks $clock_name] 0] is_generated]} {
        error "handoff_sdc: FAIL, the $clock_name reference at $corner sits behind a held clock gate, and this session mixes a generated clock's latency across the corners"
      }
      set gate [lindex $gates end]
      set pin [dict get $gate clock_pin]
      set above [rising_arrival $clock_name [get_pins $pin] [dict get $scenes $corner]]
      if {![llength $above]} {
        error "handoff_sdc: FAIL, $pin has no $clock_name arrival at $corner"
      }
      lassign [dict get $sinks $name $corner] early late
      set reference [dict create register $name pin $pin gate $gate \
                       early [expr {$early - [lindex $above 0]}] late [expr {$late - [lindex $above 1]}]]
      puts [format "handoff_sdc: %s at %s sits behind %s with %s held at 1, so its budgets count from %s and carry %.3f ps early and %.3f ps late" \
              $clock_name $corner [dict get $gate cell] [dict get $gate held] $pin \
              [dict get $reference early] [dict get $reference late]]
    }
    if {[regexp {[\{\}\\]} [dict get $reference pin]] || [llength [get_pins [dict get $reference pin]]] != 1} {
      error "handoff_sdc: FAIL, [dict get $reference pin] can't be named alone in braces"
    }
    dict set references $corner $reference
  }
  return $references
}

# write one budget for one corner
# Below a held gate, a maximum input delay adds the late latency and a minimum one the early latency. Output
# delays subtract them the other way round, the early latency from a maximum and the late one from a minimum.
proc corner_budget {command variable corner} {
  global resolved
  set clock_name [dict get $resolved $variable clock_name]
  set reference [dict get $resolved $variable clock_references $corner]
  set options "-clock $clock_name -reference_pin \[get_pins {[dict get $reference pin]}\]"
  set trimmed [string trim $command]
  if {![llength [dict get $reference gate]]} {
    return [string map [list "\{*\}\$$variable" $options] $trimmed]
  }
  set pattern "^(set_(input|output)_delay)\\s+\\{\\*\\}\\\$$variable\\s+-(max|min)\\s+(-?\[0-9.\]+)\\s+(\\S+)\$"
  if {![regexp $pattern $trimmed -> name direction side delay targets]} {
    error "handoff_sdc: FAIL, '$trimmed' can't carry the latency below its clock gate"
  }
  set latency [dict get $reference [expr {($direction eq "input") == ($side eq "max") ? "late" : "early"}]]
  set value [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
  return [format "%s %s -%s %.3f %s" $name $options $side $value $targets]
}

# write a budget, in a switch on the corner where it differs by corner
proc budget_command {command variable} {
  global timing_corners
  set arms {}
  foreach corner $timing_corners {
    dict set arms $corner [corner_budget $command $variable $corner]
  }
  if {[llength [lsort -unique [dict values $arms]]] == 1} {
    regexp {^\s*} $command indent
    return $indent[lindex [dict values $arms] 0]
  }
  set lines [lmap {corner budget} $arms { string cat "  $corner {" $budget "}" }]
  return "switch -exact -- \$::timing_corner {\n[join $lines \n]\n}"
}

# rewrite the budgets, and keep every other command and comment as committed
set corner_list [join $timing_corners {, }]
set header "# Generated by scripts/handoff_sdc.tcl from $committed_sdc, $database and $parasitics at $corner_list; do not edit."
set written [list $header]
set resolved {}
set split_clocks {}
set guard_at -1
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
    set registers [lsort -unique [lmap {corner reference} $references { dict get $reference register }]]
    set gated [dict filter $references script {corner reference} { expr {[llength [dict get $reference gate]] > 0} }]
    if {[llength $registers] == 1 && ![dict size $gated]} {
      lappend written "# Count $clock_name budgets from the register nearest its mean arrival, the same one at $corner_list."
      continue
    }
    if {$guard_at < 0} {
      set guard_at [llength $written]
    }
    lappend split_clocks $clock_name
    if {[llength $registers] > 1} {
      lappend written "# The register nearest the mean $clock_name arrival differs by corner, so each $clock_name budget names the one of the corner timed."
    }
    dict for {corner reference} $gated {
      set gate [dict get $reference gate]
      lappend written "# At $corner that register ([dict get $reference register]) sits behind [dict get $gate cell], whose [dict get $gate held] is held"
      lappend written "# at 1 in this mode, and OpenSTA passes no rising edge through such a gate. The $corner budgets therefore count"
      lappend written [format "# from the gate's clock input and carry the register's latency below it, %.3f ps early and %.3f ps late." \
        [dict get $reference early] [dict get $reference late]]
    }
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
}

# ask for the corner where a reference differs by corner, at the place of the dropped source
if {[llength $split_clocks]} {
  set guard [list \
    "# Name the corner timed in timing_corner ($corner_list) before you read this file, because the pin that a" \
    "# clock's budgets count from, and the latency that they carry, can differ by corner." \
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
