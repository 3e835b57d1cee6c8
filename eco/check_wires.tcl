# Routing check of the spliced layout

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/finish.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/library.tcl
set design $::env(DESIGN_TOP)
set out_dir $::env(ECO_EDIT_DIR)

# read the spliced layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $library_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${library_macro}.lef
read_def $out_dir/$design.def
set block [ord::get_db_block]

# check every wire, and list the nets that meet a violation
set drc_report $out_dir/reports/spliced_drc.rpt
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report
set nets {}
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
    foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $stream
}
puts "check_wires: $violations router violations on [dict size $nets] nets"
set stream [open $out_dir/drc_nets.txt a]
foreach name [dict keys $nets] {
  puts $stream $name
}
close $stream
if {$violations > 0} {
  exit 3
}

# write the database, netlist and parasitics of the spliced layout
check_placement -verbose
write_db $out_dir/$design.odb
write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_[lindex $library_vts 0]] $finish_fillers] $out_dir/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
puts "check_wires: wrote $out_dir/$design.odb, .v and .spef"
