# Spare cell groups

source $::env(SPARE_GRID)
set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27
set core [$block getCoreArea]
set units [$block getDefUnits]
set vt [lindex $library_vts 0]

# rows by their lower edge, for orientation
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# boxes already placed (taps, macros), by row
proc row_obstacles {ylo yhi} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $yhi && [$box yMax] > $ylo} {
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# fill the group's cells into its rows, flops first, widest row no wider than the total over the row count
proc group_rows {cells rows} {
  set total 0
  foreach cell $cells {
    incr total [lindex $cell 2]
  }
  set limit [expr {int(ceil(double($total) / $rows))}]
  set packed {}
  set row {}
  set width 0
  foreach cell $cells {
    if {$width > 0 && $width + [lindex $cell 2] > $limit && [llength $packed] < $rows - 1} {
      lappend packed $row
      set row {}
      set width 0
    }
    lappend row $cell
    incr width [lindex $cell 2]
  }
  lappend packed $row
  return $packed
}

set list [open $::env(SPARE_LIST) w]
puts $list "# group GROUP REGION CX CY, cell NAME GROUP MASTER XLO YLO ORIENT, tie GROUP NET (um)"
puts $list "# written by flow/spare_cells.tcl"
set gap [expr {round($site_width * $units)}]
set spare_count 0
set flops {}
foreach entry $spare_group_centres {
  lassign $entry group region centre_x centre_y
  puts $list "group $group $region $centre_x $centre_y"

  # name the group's cells
  set cells {}
  foreach {kind cell count} $spare_cells {
    if {$kind eq "dll" && $region ni $spare_latch_regions} {
      continue
    }
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "spare: no master ${cell}_ASAP7_75t_$vt"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${group}_$kind
      if {$count > 1} {
        append name _$index
      }
      lappend cells [list $name $master [expr {[$master getWidth] + $gap}]]
    }
  }

  # place the rows around the centre, on whole sites, past any tap
  set packed [group_rows $cells $spare_group_rows]
  set height [expr {round($row_height * $units)}]
  set bottom [expr {[$core yMin] + round((($centre_y * $units - [$core yMin]) / $height) \
                 - [llength $packed] / 2.0) * $height}]
  set widest 0
  foreach row $packed {
    set width 0
    foreach cell $row {
      incr width [lindex $cell 2]
    }
    set widest [expr {max($widest, $width)}]
  }
  set left [expr {[$core xMin] + round(($centre_x * $units - $widest / 2.0 - [$core xMin]) / $gap) * $gap}]
  set tie_net [odb::dbNet_create $block spare_${group}_tie_lo]
  $tie_net setSigType SIGNAL
  puts $list "tie $group spare_${group}_tie_lo"
  set y $bottom
  foreach row $packed {
    if {![dict exists $row_orient $y]} {
      error "spare: group $group falls off the rows at y [expr {$y / double($units)}]"
    }
    set orient [dict get $row_orient $y]
    set obstacles [row_obstacles $y [expr {$y + $height}]]
    set x $left
    foreach cell $row {
      lassign $cell name master width
      set cell_width [$master getWidth]
      foreach box $obstacles {
        if {$x < [lindex $box 1] && $x + $cell_width > [lindex $box 0]} {
          set x [expr {[$core xMin] + int(ceil(double([lindex $box 1] - [$core xMin]) / $gap)) * $gap}]
        }
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts $list [format "cell %s %s %s %.4f %.4f %s" $name $group [$master getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]
      set x [expr {$x + $width}]
      incr spare_count

      # tie every signal input low, the clock pins too
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        } elseif {[string match TIELO* [$master getName]]} {
          $iterm connect $tie_net
        }
      }
      if {[string match SDF* [$master getName]] || [string match DLL* [$master getName]]} {
        lappend flops $inst
      }
    }
    set y [expr {$y + $height}]
  }
}
close $list

# connect the supplies, which skip dont_touch cells, and only then mark the gates, buffers and ties
# Flops and the latch stay free of dont_touch, because the tree builder stops on one, and are held by their status.
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
  if {$inst ni $flops} {
    $inst setDoNotTouch 1
  }
}
if {$unpowered > 0} {
  error "spare: $unpowered spare supply pins left open"
}
foreach entry $spare_group_centres {
  [$block findNet spare_[lindex $entry 0]_tie_lo] setDoNotTouch 1
}
puts "spare: $spare_count cells in [llength $spare_group_centres] groups placed and fixed, [llength $flops] flops and latches"
