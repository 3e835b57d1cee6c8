# First global placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/library.tcl
set platform $::env(PLATFORM_DIR)
read_db $::env(FLOORPLAN_DIR)/3_pdn.odb
read_sdc $::env(DESIGN_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# insert the spare groups, placed and fixed ahead of the logic
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  source $flow_dir/spare_cells.tcl
}

# spread the cells once so that the chains can follow their places
global_placement -density $place_initial_density -random_seed $place_seed
puts "place: first global placement done"

write_db $::env(PLACE_DIR)/4_place_initial.odb
