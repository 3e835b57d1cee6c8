# Routed layout picture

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

# hide fill and the supply grid so the cells and signal wires show
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $finish_fillers} {
    odb::dbInst_destroy $inst
  }
}
save_image -width $finish_picture_width $final_dir/$design.png
puts "picture: wrote $final_dir/$design.png, [file size $final_dir/$design.png] bytes"
