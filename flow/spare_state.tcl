# Spare cell state of a stage database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/library.tcl
source $::env(SPARE_GRID)
read_db $::env(SPARE_STAGE_DB)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set out [open $::env(SPARE_STATE) w]

proc microns {value} {
  global units
  return [format %.4f [expr {$value / $units}]]
}

proc box_text {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# outline and regions
puts $out "stage $::env(SPARE_STAGE)"
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"
foreach entry $spare_regions {
  puts $out "region [join $entry]"
}

# spares with their pins, then every other standard cell
set nets {}
set others 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    puts $out "spare $name [$master getName] [box_text [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? 1 : 0}]"
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      set net_name -
      if {$net ne "NULL"} {
        set net_name [$net getName]
        dict set nets $net_name $net
      }
      puts $out "pin $name [$mterm getName] [$mterm getIoType] [$mterm getSigType] $net_name"
    }
  } elseif {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]] \
              && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
    puts $out "cell $name [$master getName] [box_text [$inst getBBox]]"
    incr others
  }
}
dict for {net_name net} $nets {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts $out "driver $net_name - -"
  } else {
    puts $out "driver $net_name [[$driver getInst] getName] [[$driver getMTerm] getName]"
  }
}

# clock leaf nets by domain, gated when a clock gate lies between the leaf and its clock's source
# A register that several clocks reach (behind the divider or a clock mux) takes the clock that reaches the
# fewest registers, which is the one of its own branch.
set reached {}
set sources {}
foreach clock [all_clocks] {
  set cells [all_registers -clock $clock -cells]
  lappend reached [list [get_name $clock] [llength $cells] $cells]
  foreach source [get_property $clock sources] {
    if {![catch {get_property $source instance} instance]} {
      lappend sources [get_full_name $instance]
    }
  }
}
set domain {}
foreach entry [lsort -integer -index 1 $reached] {
  lassign $entry clock count cells
  foreach cell $cells {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $domain $name]} {
      dict set domain $name $clock
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $domain [$inst getName]] || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" || \
          ([$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK")} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict lappend leaves [$net getName] [list [dict get $domain [$inst getName]] $x $y]
    }
  }
}
foreach net_name [lsort [dict keys $leaves]] {
  set net [$block findNet $net_name]
  set gated 0
  set driver_name -
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {$depth == 0} {
      set driver_name [$cell getName]
    }
    set master [[$cell getMaster] getName]
    if {[$cell getName] in $sources} {
      break
    }
    if {[string match ICG* $master]} {
      set gated 1
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set current [[$cell findITerm A] getNet]
    if {$current eq "NULL"} {
      break
    }
  }
  set sinks [dict get $leaves $net_name]
  set clocks [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
  puts $out "leaf $net_name [join $clocks ,] $gated $driver_name"
  foreach sink $sinks {
    puts $out "sink $net_name [microns [lindex $sink 1]] [microns [lindex $sink 2]]"
  }
}
puts $out "end"
close $out
puts "spare_state: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] spares and $others other cells of $::env(SPARE_STAGE) written to $::env(SPARE_STATE)"
