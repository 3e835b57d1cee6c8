# Scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/scan.tcl
source $flow_dir/library.tcl
set floorplan_dir $::env(FLOORPLAN_DIR)
read_db $floorplan_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set inverter [$db findMaster INVx1_ASAP7_75t_[lindex $library_vts 0]]
set swapped 0
set inverted 0
set excluded {}

# replace every plain flop by its scan twin under the same name
# The scan flops have only QN, so a flop with Q keeps its polarity through an inverter.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set parts [split $master _]
  set base [lindex $parts 0]
  set keep_out 0
  foreach pattern $scan_excluded_masters {
    if {[string match $pattern $base]} {
      set keep_out 1
    }
  }
  if {$keep_out} {
    lappend excluded [list [$inst getName] $master]
    continue
  }
  if {![dict exists $scan_twins $base]} {
    if {[string match DFF* $base]} {
      error "scan: $master of [$inst getName] has no scan twin and is not excluded"
    }
    continue
  }
  set twin [$db findMaster [join [lreplace $parts 0 0 [dict get $scan_twins $base]] _]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm D] connect [dict get $nets D]
  if {[dict exists $nets QN]} {
    [$flop findITerm QN] connect [dict get $nets QN]
  } elseif {[dict exists $nets Q]} {
    set inverse [odb::dbNet_create $block "${name}_scan_qn"]
    [$flop findITerm QN] connect $inverse
    set cell [odb::dbInst_create $block $inverter "${name}_scan_inverter"]
    [$cell findITerm A] connect $inverse
    [$cell findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
puts "scan: $swapped flops swapped to scan twins, $inverted behind an inverter"

# list the flops kept out of the chains
set list [open $floorplan_dir/scan_excluded.txt w]
foreach entry [lsort -index 0 $excluded] {
  puts $list [join $entry " "]
}
close $list
puts "scan: [llength $excluded] reset synchronizer flops left out, listed in $floorplan_dir/scan_excluded.txt"

write_db $floorplan_dir/2_scan_swap.odb
