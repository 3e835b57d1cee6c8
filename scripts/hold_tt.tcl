# Hold at the typical corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(CLOCK_MODE)
set timing_corners {TT}
source $flow_dir/corners.tcl

# read the routed layout and its parasitics, and time one mode at TT
puts "hold_tt: $mode at TT on $::env(CLOCK_DB) with $::env(CLOCK_SPEF)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
define_timing_scenes [list $mode] $timing_corners
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# count the hold checks that fail
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
with_output_to_variable text {report_worst_slack -min -digits 1}
set figure [lindex $text end]
if {![string is double -strict $figure]} {
  error "hold_tt: FAIL, no hold slack in '$text'"
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FINAL_DIR)/reports/hold_tt_$mode.rpt
if {[llength $paths] || $figure < 0} {
  error "hold_tt: FAIL $mode TT worst hold slack $figure ps, [llength $paths] endpoints fail"
}
puts "hold_tt: PASS $mode TT worst hold slack $figure ps, 0 endpoints fail"
