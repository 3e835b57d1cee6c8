# Fill and final views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/finish.tcl
source $flow_dir/library.tcl
set platform $::env(PLATFORM_DIR)
set final_dir $::env(FINISH_DIR)
set design $::env(DESIGN_TOP)
file mkdir $final_dir/reports
read_db $::env(ROUTE_DIR)/9_route.odb

# fill every gap in the rows
filler_placement $finish_fillers
global_connect
check_placement -verbose
puts "finish: rows filled"

# write the filled database, DEF and netlist before extraction, which drops the router's patches
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_[lindex $library_vts 0]] $finish_fillers] $final_dir/$design.v
puts "finish: wrote $final_dir/$design.odb, .def and .v"

# extract the routed parasitics for the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef
puts "finish: wrote $final_dir/$design.spef"
