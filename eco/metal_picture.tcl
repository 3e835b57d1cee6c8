# Layout picture of a metal-only fix: the used spares and the edited nets

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/library.tcl
source $flow_dir/settings/finish.tcl
set platform $::env(PLATFORM_DIR)

# read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $library_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${library_macro}.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# read the edited nets and the used spares
set edited {}
set stream [open $::env(PICTURE_NETS)]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] ne "" && [string index $line 0] ne "#"} {
    dict set edited [lindex $line 0] 1
  }
}
close $stream
set used {}
set stream [open $::env(PICTURE_MAP)]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] ne "" && [string index $line 0] ne "#"} {
    dict set used [lindex $line 0] 1
  }
}
close $stream

# Keep the macros, the used spares and the cells on the edited nets, and only the edited nets' wires. The clock
# leaf and the scan-enable net keep their wires too, because the new flops hang on them.
set kept {}
foreach net [$block getNets] {
  if {[dict exists $edited [$net getName]]} {
    foreach term [$net getITerms] {
      dict set kept [[$term getInst] getName] 1
    }
  } elseif {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
  }
}
set shown 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [dict exists $used $name] || [dict exists $kept $name]} {
    incr shown
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "picture: [dict size $edited] edited nets, [dict size $used] used spares, $shown cells shown"

# hide power and the lower layers' shapes inside the cells
set hidden {Nets/Power Nets/Ground}
set options [concat {*}[lmap control $hidden {list -display_option [list $control false]}]]
save_image -width $finish_layout_picture_width {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE), [file size $::env(PICTURE)] bytes"
