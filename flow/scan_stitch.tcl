# Scan chain stitching

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/scan.tcl
source $flow_dir/library.tcl
set place_dir $::env(PLACE_DIR)
read_db $place_dir/4_place_initial.odb
read_sdc $::env(DESIGN_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set vt [lindex $library_vts 0]

# index of a point along a Hilbert curve over the die
proc hilbert_index {x y} {
  global die
  set size 1024
  set x [expr {int(($x - [$die xMin]) * ($size - 1) / ([$die dx]))}]
  set y [expr {int(($y - [$die yMin]) * ($size - 1) / ([$die dy]))}]
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# index of a cell by its centre
proc inst_index {inst} {
  set box [$inst getBBox]
  return [hilbert_index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# remove a port's tie-off driver and whatever fed only it
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    set loaded 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
          remove_driver $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# build a buffer tree from a net to load pins, grouped by place
proc buffer_tree {source loads master fanout prefix} {
  global block
  set level 0
  set buffers {}
  while {[llength $loads] > $fanout} {
    set sorted [lsort -integer -index 0 [lmap load $loads {list [inst_index [$load getInst]] $load}]]
    set next {}
    for {set start 0} {$start < [llength $sorted]} {incr start $fanout} {
      set group [lrange $sorted $start [expr {$start + $fanout - 1}]]
      set name "${prefix}_${level}_[llength $next]"
      set net [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block $master $name]
      set x 0
      set y 0
      foreach entry $group {
        set load [lindex $entry 1]
        $load connect $net
        set box [[$load getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
  }
  foreach load $loads {
    $load connect $source
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  return $level
}

# sort every scan flop by clock and edge
# A flop behind the divider sees clk_core too, so the generated clock decides its domain.
set domain {}
foreach clock $scan_clock_order {
  set generated [get_property [get_clocks $clock] is_generated]
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $domain $inst] && !$generated} {
        continue
      }
      dict set domain $inst [list $clock $edge]
    }
  }
}
set groups {}
foreach edge {fall rise} {
  foreach clock $scan_clock_order {
    dict set groups "$clock $edge" {}
  }
}
set flop_count 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  if {![dict exists $domain $inst]} {
    error "scan: [$inst getName] is clocked by none of $scan_clock_order"
  }
  dict lappend groups [dict get $domain $inst] [list [inst_index $inst] $inst]
  incr flop_count
}
dict for {group members} $groups {
  puts "scan: [format %5d [llength $members]] flops on $group"
}

# order each group by clock gate, then along a space-filling curve, and cut the sequence into equal chains
# Neighbours behind one gate share its branch of the tree, so their shift hold checks get the
# reconvergence credit of that branch and need fewer hold buffers.
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}
set sequence {}
set gate_count 0
dict for {group members} $groups {
  set branches {}
  foreach entry [lsort -integer -index 0 $members] {
    dict lappend branches [clock_driver [lindex $entry 1]] $entry
  }
  set starts [lmap {driver entries} $branches {list [lindex $entries 0 0] $driver}]
  foreach start [lsort -integer -index 0 $starts] {
    foreach entry [dict get $branches [lindex $start 1]] {
      lappend sequence [lindex $entry 1]
    }
  }
  incr gate_count [dict size $branches]
}
puts "scan: flops ordered behind $gate_count clock drivers"
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  lappend chains [lrange $sequence $first $last]
}

# find first stages of synchronizers, whose data come from another domain's register
proc first_stage {inst} {
  global domain
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![dict exists $domain $driver]} {
      return 0
    }
    return [expr {[lindex [dict get $domain $driver] 0] ne [lindex [dict get $domain $inst] 0]}]
  }
  return 0
}

# keep synchronizer first stages off the chain ends
set reordered 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set tail [lindex $members end]
  if {![first_stage $tail]} {
    continue
  }
  set clock [lindex [dict get $domain $tail] 0]
  set moved -1
  for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $members $index]
    if {[lindex [dict get $domain $candidate] 0] eq $clock && ![first_stage $candidate]} {
      set moved $index
      break
    }
  }
  if {$moved < 0} {
    error "scan: chain $chain can only end on a synchronizer first stage"
  }
  set candidate [lindex $members $moved]
  lset chains $chain [concat [lreplace $members $moved $moved] [list $candidate]]
  incr reordered
}
puts "scan: $reordered chain ends moved off synchronizer first stages"

# stitch scan_in through the flops to scan_out, with a lockup latch where the clock changes
set rising_latch [$db findMaster ${scan_lockup_rising}_ASAP7_75t_$vt]
set falling_latch [$db findMaster ${scan_lockup_falling}_ASAP7_75t_$vt]
set out_buffer [$db findMaster BUFx2_ASAP7_75t_$vt]
set report [open $place_dir/scan_chains.txt w]
puts $report "# chain INDEX SCAN_IN SCAN_OUT flops N lockups N, then one line per element in shift order"
puts $report "# flop POSITION CLOCK EDGE MASTER INSTANCE, lockup - CLOCK - MASTER INSTANCE"
puts $report "# every flop drives the next scan input from QN, so each flop inverts the shifted data"
set enables {}
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: the netlist has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set members [lindex $chains $chain]
  set previous [$scan_in getNet]
  set previous_flop ""
  set lines {}
  set position 0
  set chain_lockups 0
  foreach inst $members {
    lassign [dict get $domain $inst] clock edge
    if {$previous_flop ne "" && [lindex [dict get $domain $previous_flop] 0] ne $clock} {
      set latch_master $rising_latch
      if {[string match SDFL* [[$previous_flop getMaster] getName]]} {
        set latch_master $falling_latch
      }
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      lappend lines "lockup - [lindex [dict get $domain $previous_flop] 0] - [$latch_master getName] $name"
      set previous $net
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous
    lappend enables [$inst findITerm SE]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$output getNet]
    set previous_flop $inst
    lappend lines "flop $position $clock $edge [[$inst getMaster] getName] [string map {\\ {}} [$inst getName]]"
    incr position
  }
  set port_net [$scan_out getNet]
  remove_driver $port_net
  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$previous_flop getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $position lockups $chain_lockups"
  puts $report [join $lines \n]
  incr lockups $chain_lockups
  puts "scan: chain $chain has $position flops and $chain_lockups lockup latches"
}
set excluded [open $::env(FLOORPLAN_DIR)/scan_excluded.txt]
foreach line [split [string trim [read $excluded]] \n] {
  if {$line ne ""} {
    lassign $line name master
    puts $report "excluded $master [string map {\\ {}} $name]"
  }
}
close $excluded

# list the spare flops, which are tied off and stay out of the chains
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_flops] {
  puts $report "spare [[$inst getMaster] getName] [$inst getName]"
}
close $report
if {[llength $spare_flops] > 0} {
  puts "scan: [llength $spare_flops] spare flops left out of the chains"
}

# drive every scan enable through a buffer tree
set scan_en [$block findBTerm scan_en]
set levels [buffer_tree [$scan_en getNet] $enables [$db findMaster ${scan_enable_buffer}_ASAP7_75t_$vt] \
              $scan_enable_fanout scan_en_tree]
puts "scan: [llength $enables] scan enables behind $levels levels of buffers"

global_connect
puts "scan: $flop_count flops in $scan_chain_count chains, $lockups lockup latches, list in $place_dir/scan_chains.txt"
write_db $place_dir/5_scan_stitch.odb
