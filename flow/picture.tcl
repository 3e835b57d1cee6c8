# Placement picture

set platform $::env(PLATFORM_DIR)
set place_dir $::env(PLACE_DIR)
source [file join [file dirname [file normalize [info script]]] settings library.tcl]

# read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $library_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${library_macro}.lef
read_def $place_dir/placed.def

# drop the supply wires from this copy so the cells show
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 500 $place_dir/placed.png
puts "picture: wrote $place_dir/placed.png"
