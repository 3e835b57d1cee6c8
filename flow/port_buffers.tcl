# Port buffers

# Put a buffer between every port and what it meets but a buffer or inverter, and return how many. With
# inputs_only set, only input ports get a buffer, each placed at its port.
proc buffer_bare_ports {buffer_cell prefix {inputs_only 0}} {
  global cts_scan_clock
  set block [ord::get_db_block]
  set clock_ports [concat [lmap clock [all_clocks] {get_name [get_property $clock sources]}] [list $cts_scan_clock]]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    if {$inputs_only && [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -buffer_name ${prefix}buffer_$port_buffers -net_name ${prefix}net_$port_buffers
      incr port_buffers

      if {$inputs_only} {
        set box [$bterm getBBox]
        set buffer [[lindex [$net getITerms] 0] getInst]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
      }
    }
  }
  return $port_buffers
}

# Give each register that an input port reaches through its port buffer one delay cell, the smallest of cells
# that meets the hold margin in every scene, and return how many cells were added. A second round sizes the
# cells again on parasitics that include the new nets, estimated by estimate_parasitics with the given option.
proc add_port_hold_cells {ports cells margin scenes estimate} {
  set block [ord::get_db_block]
  set loads {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] ne "input"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue

        # look through a delay cell that an earlier stage added
        if {[string match port_hold_* [[$load getInst] getName]]} {
          set held [[[$load getInst] findITerm Y] getNet]
          foreach register [$held getITerms] {
            if {[$register isInputSignal]} {
              lappend loads [list [$held getName] "[[$register getInst] getName]/[[$register getMTerm] getName]"]
            }
          }
        } else {
          lappend loads [list [$output getName] "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }

  # insert the smallest cell where a scene misses the margin, then take the next size while any scene still does
  set added 0
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] port_hold_*]]
  set cell_of {}
  foreach round {1 2} {
    if {$round == 2} {
      estimate_parasitics $estimate
    }
    foreach scene $scenes {
      foreach entry $loads {
        lassign $entry net_name pin_name
        set pin [get_pins $pin_name]
        set size [expr {[dict exists $cell_of $pin_name] ? [lsearch $cells [dict get $cell_of $pin_name]] : -1}]

        # a cell of an earlier stage is sized up rather than joined by another
        set driver [[[$block findNet $net_name] getFirstOutput] getInst]
        if {$size < 0 && [string match port_hold_* [$driver getName]]} {
          set size [lsearch $cells [[$driver getMaster] getName]]
          dict set cell_of $pin_name [[$driver getMaster] getName]
          dict set inst_of $pin_name [$driver getName]
        }
        while {[port_hold_slack $pin $scene] < $margin && $size < [llength $cells] - 1} {
          incr size
          if {$size == 0} {
            set name port_hold_[expr {$first + $added}]
            insert_buffer -net $net_name -load_pins [list $pin] -buffer_cell [lindex $cells 0] \
              -buffer_name $name -net_name ${name}_net
            dict set cell_of $pin_name [lindex $cells 0]
            dict set inst_of $pin_name [get_full_name [get_cells -of_objects [lindex [get_pins -of_objects \
              [get_nets -of_objects $pin] -filter "direction == output"] 0]]]
            incr added
          } else {
            replace_cell [get_cells [dict get $inst_of $pin_name]] [lindex $cells $size]
            dict set cell_of $pin_name [lindex $cells $size]
          }
        }
      }
    }
  }
  return $added
}

proc port_hold_slack {pin scene} {
  set paths [find_timing_paths -path_delay min -to $pin -scenes $scene]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

# Mark the nets from the listed input ports through their port buffers and delay cells to the registers, or clear
# them, so that the general hold repair adds nothing where the delay cells were sized.
proc mark_port_hold_nets {ports value} {
  set block [ord::get_db_block]
  set marked 0
  foreach port [get_ports $ports] {
    if {[get_property $port direction] ne "input"} continue
    set nets [list [$block findNet [get_full_name [get_nets -of_objects $port]]]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      $net setDoNotTouch $value
      incr marked
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(early_port_buffer|port_hold)_} [$inst getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $marked
}
