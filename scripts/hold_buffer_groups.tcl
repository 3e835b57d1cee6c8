# Hold buffers by endpoint and scene

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set scene ${mode}_[string tolower $corner]
set out_dir $::env(ANALYSIS_DIR)
set timing_corners [list $corner]
source $flow_dir/corners.tcl
file mkdir $out_dir

# read the routed layout and its parasitics, and time one mode at one corner
puts "hold_buffer_groups: $scene on $::env(CLOCK_DB) with $::env(CLOCK_SPEF)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
define_timing_scenes [list $mode] [list $corner]
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
with_output_to_variable text {report_worst_slack -min -digits 2}
puts "hold_buffer_groups: $scene [string trim $text]"

# sum the standard cells, leaving out macros, taps and fill, as the hold-buffer check does
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold|port_hold_)\d+$} [$inst getName]]} {
    lappend buffers [list [$inst getName] [$master getName] $area]
  }
}
if {![llength $buffers]} {
  error "hold_buffer_groups: FAIL, no hold buffers in $::env(CLOCK_DB)"
}
puts "hold_buffer_groups: $scene [llength $buffers] hold buffers, standard cells [format %.2f $cell_area] um2"

# find the registers that take the DSP inputs straight from the pins
set dsp_ports [get_ports {dsp_sample* dsp_decision* dsp_error*}]
set dsp_pins {}
foreach pin [get_fanout -from $dsp_ports -endpoints_only] {
  if {![get_property $pin is_port] && [get_name [get_property $pin liberty_port]] eq "D"} {
    lappend dsp_pins $pin
  }
}
set dsp_names [lmap pin $dsp_pins {get_full_name $pin}]
puts "hold_buffer_groups: $scene [llength $dsp_ports] DSP inputs reach [llength $dsp_pins] port register data pins"

# describe a pin of a path end as instance, cell and library pin
proc pin_fields {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] port port]
  }
  set inst [get_property $pin instance]
  return [list [get_full_name $inst] [get_name [get_property $inst liberty_cell]] [get_name [get_property $pin liberty_port]]]
}

# take the worst hold path through each buffer
set table [open $out_dir/buffers_$scene.csv w]
puts $table "buffer,master,area_um2,slack_ps,start_pin,start_cell,start_port,end_pin,end_cell,end_port,launch_clock,capture_clock,dsp_register"
set untimed 0
foreach entry $buffers {
  lassign $entry name master area
  set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
  if {![llength $paths]} {
    puts $table [join [list $name $master $area {} {} {} {} {} {} {} {} {} 0] ,]
    incr untimed
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_fields $start] start_name start_cell start_port
  lassign [pin_fields $end] end_name end_cell end_port
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "" ? "" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "" : [get_name $capture]}]
  set dsp [expr {[get_full_name $end] in $dsp_names}]
  puts $table [join [list $name $master $area [format %.3f [get_property $path slack]] \
    [get_full_name $start] $start_cell $start_port [get_full_name $end] $end_cell $end_port $launch $capture $dsp] ,]
}
close $table
puts "hold_buffer_groups: $scene worst path through every buffer in $out_dir/buffers_$scene.csv, $untimed with none"

# write the worst hold path into each DSP port register with its clock paths, for the delay it needs
report_checks -path_delay min -to $dsp_pins -group_path_count [llength $dsp_pins] -endpoint_path_count 1 \
  -format json > $out_dir/dsp_$scene.json
set summary [open $out_dir/summary_$scene.txt w]
puts $summary "scene $scene"
puts $summary "cell_area_um2 $cell_area"
puts $summary "hold_buffers [llength $buffers]"
puts $summary "untimed_buffers $untimed"
puts $summary "dsp_registers [llength $dsp_pins]"
close $summary
puts "hold_buffer_groups: $scene done"
