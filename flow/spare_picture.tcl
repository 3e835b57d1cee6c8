# Layout picture with the spare groups marked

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
read_def $::env(SPARE_PICTURE_DEF)

# keep the macros and the spare cells alone, so that the groups stand out on the empty rows
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    dict set groups $group 1
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
puts "picture: [dict size $groups] spare groups shown"

# hide the wiring and the lower layers
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2 Layers/V3
  Layers/V4 Layers/V5 Layers/V6}
set options [concat {*}[lmap control $hidden {list -display_option [list $control false]}]]
save_image -width $finish_layout_picture_width {*}$options $::env(SPARE_PICTURE)
puts "picture: wrote $::env(SPARE_PICTURE), [file size $::env(SPARE_PICTURE)] bytes"
