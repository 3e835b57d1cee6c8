# Power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/library.tcl
set floorplan_dir $::env(FLOORPLAN_DIR)
read_db $floorplan_dir/2_scan_swap.odb

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core_grid -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

# macro grid, M5 straps across the M4 supply pins of each snapshot macro
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $library_macro \
  -halo $floorplan_macro_halo
add_pdn_stripe -grid macro_grid -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_macro_m5_pitch -offset $pdn_macro_m5_offset
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen
puts "pdn: grid built on M1, M2, M5, M6 and M7"

write_db $floorplan_dir/3_pdn.odb
