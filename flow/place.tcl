# Timing-driven placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/library.tcl
set platform $::env(PLATFORM_DIR)
set place_dir $::env(PLACE_DIR)
set reports $place_dir/reports
file mkdir $reports
read_db $place_dir/5_scan_stitch.odb
read_sdc $::env(DESIGN_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment

# place again for timing from the stitched places
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
puts "place: timing-driven global placement done"

# repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
improve_placement
check_placement -verbose
puts "place: design repaired and placement legal"

write_db $place_dir/placed.odb
write_def $place_dir/placed.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_[lindex $library_vts 0]] $place_dir/placed.v

# time the placement at SS with 5% on-chip variation
set_timing_derate -early $place_derate_early
set_timing_derate -late $place_derate_late
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt
file delete -force $reports/setup_paths.rpt
set summary [open $reports/setup_summary.rpt w]
puts $summary [format "%-10s %10s %10s %9s" clock wns_ns tns_ns failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $summary [format "%-10s %10s %10s %9d" $name - - 0]
    continue
  }
  set worst [expr {[get_property [lindex $paths 0] slack] / 1000.0}]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack / 1000.0}]
      incr failing
    }
  }
  puts $summary [format "%-10s %10.3f %10.3f %9d" $name $worst $total $failing]
  puts "place: $name worst setup slack [format %.3f $worst] ns, $failing failing endpoints"
  report_checks -path_delay max -path_group $name -group_path_count $place_report_paths \
    -fields {slew cap fanout} -digits 1 >> $reports/setup_paths.rpt
}
close $summary
report_tns > $reports/tns.rpt
report_design_area >> $reports/tns.rpt

# estimate congestion by a global route on the placed design
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
puts "place: reports in $reports"
