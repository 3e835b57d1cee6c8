# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/floorplan.tcl
set platform $::env(PLATFORM_DIR)
set floorplan_dir $::env(FLOORPLAN_DIR)

# read the technology, cells and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
source $flow_dir/settings/library.tcl
foreach vt $library_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${library_macro}.lef
source $flow_dir/library.tcl
read_verilog $::env(DESIGN_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(DESIGN_SDC)

# set the outline from the measured netlist area
source $floorplan_dir/geometry.tcl
initialize_floorplan -die_area $floorplan_die -core_area $floorplan_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
puts "floorplan: die $floorplan_die, core $floorplan_core"

# place each snapshot macro at the slot of its bit plane
set planes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $library_macro} {
    continue
  }
  set name [$inst getName]
  set plane ""
  foreach part [split [string map {\\ ""} $name] .] {
    regexp {plane[^\[]*\[(\d+)\]} $part -> plane
  }
  if {$plane eq "" || ![info exists floorplan_slot($plane)] || $plane in $planes} {
    error "floorplan: no free bit plane slot for $name"
  }
  lappend planes $plane
  lassign $floorplan_slot($plane) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts "floorplan: plane $plane $name at ($x, $y) $orient"
}
if {[llength $planes] != 10} {
  error "floorplan: found [llength $planes] snapshot macros, expected 10"
}

# cut rows around the macros and place taps
set tap TAPCELL_ASAP7_75t_[lindex $library_vts 0]
cut_rows -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo
set row_pieces {}
foreach row [$block getRows] {
  lappend row_pieces [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
                        [$row getSiteCount] [$row getSpacing]]
}
tapcell -distance $floorplan_tap_distance -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo

# give every row piece a tap at each end that has none
# The stock command can drop row pieces under about 14 um, or leave them without taps,
# beside the macros, so the port band and the channel are made whole again here.
set tap_master [[ord::get_db] findMaster $tap]
set tap_width [$tap_master getWidth]
set kept {}
foreach row [$block getRows] {
  lappend kept [$row getName]
}
foreach piece $row_pieces {
  lassign $piece name site x y orient count spacing
  if {$name ni $kept} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  foreach {side position} [list left [$box xMin] right [expr {[$box xMax] - $tap_width}]] {
    set cell [odb::dbInst_create $block $tap_master "TAP_[$row getName]_$side"]
    $cell setOrient [$row getOrient]
    $cell setLocation $position [$box yMin]
    $cell setPlacementStatus LOCKED
  }
  incr added
}
puts "floorplan: [llength [$block getRows]] rows, $added of them given taps beside the stock ones"

# place the pins, then publish their order
source $floorplan_dir/pins.tcl
set order [open $floorplan_dir/pin_order.csv w]
puts $order "pin,edge,layer,x_um,y_um"
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set key [list 0 $y]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set key [list 1 $y]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set key [list 2 $x]
  } else {
    set edge south
    set key [list 3 $x]
  }
  lappend pins [list {*}$key [$bterm getName] $edge [$layer getName] \
                  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach pin [lsort -index 0 -integer [lsort -index 1 -integer $pins]] {
  puts $order [join [lrange $pin 2 end] ,]
}
close $order
puts "floorplan: [llength $pins] pins, order in $floorplan_dir/pin_order.csv"

write_db $floorplan_dir/1_floorplan.odb
