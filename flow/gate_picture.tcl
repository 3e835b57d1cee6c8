# Layout picture with the snapshot macros' clock gates and pin buffers

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/library.tcl
source $flow_dir/settings/finish.tcl
set platform $::env(PLATFORM_DIR)

# read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $library_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${library_macro}.lef
read_def $::env(GATE_PICTURE_DEF)

# keep the macros, the gates that drive a macro clock pin's buffer, and those buffers
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {wclk rclk} {
      set buffer [[[$inst findITerm $pin] getNet] getFirstOutput]
      set gate [[[[$buffer getInst] findITerm A] getNet] getFirstOutput]
      lappend kept [$buffer getInst] [$gate getInst]
    }
  }
}
set names [lmap inst $kept {$inst getName}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getName] ni $names} {
    odb::dbInst_destroy $inst
  }
}
puts "picture: [llength $kept] clock gates and pin buffers shown"

# hide the wiring and the lower layers
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2 Layers/V3
  Layers/V4 Layers/V5 Layers/V6}
set options [concat {*}[lmap control $hidden {list -display_option [list $control false]}]]
save_image -width $finish_layout_picture_width {*}$options $::env(GATE_PICTURE)
puts "picture: wrote $::env(GATE_PICTURE), [file size $::env(GATE_PICTURE)] bytes"
