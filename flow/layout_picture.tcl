# Layout picture without signal wiring

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/library.tcl
source $flow_dir/settings/finish.tcl
set platform $::env(PLATFORM_DIR)
set final_dir $::env(FINAL_DIR)
set design $::env(DESIGN_TOP)

# read the final design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $library_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${library_macro}.lef
read_def $final_dir/$design.def

# drop the fill, so the placed cells stand out from the empty rows
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $finish_fillers} {
    odb::dbInst_destroy $inst
  }
}

# show macros, cells and the power straps, and hide the signal and clock wiring and the lower layers
set hidden {Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5
  Layers/V6}
set options [concat {*}[lmap control $hidden {list -display_option [list $control false]}]]
save_image -width $finish_layout_picture_width {*}$options $final_dir/${design}_layout.png
puts "picture: wrote $final_dir/${design}_layout.png, [file size $final_dir/${design}_layout.png] bytes"
