# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_TOP)
set final_db $::env(FINAL_DIR)/$design.odb
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views_dir

if {$view eq "abstract"} {
  # write the abstract, with every layer in use blocked over the die
  read_db $final_db
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
} else {
  # read the cells at this corner alone
  # A second corner in the session would give the fast model the slow clock to output.
  set timing_corners [list $view]
  source $flow_dir/corners.tcl
  read_db $final_db
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  puts "views: $view timing read from $final_db and $::env(VIEWS_SDC)"

  # name the kit's operating conditions, which give the model its nominal voltage and temperature
  # They are set in the one default scene, because the model writer takes them from nowhere else.
  set conditions {SS PVT_0P63V_100C FF PVT_0P77V_0C}
  set condition [dict get $conditions $view]
  set_operating_conditions $condition

  # extract the routed wires with the kit's rules, as the finishing stage does
  # The flow writes one SPEF for all corners, so each session extracts afresh with the same rules.
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "views: $view parasitics extracted"

  # write the model
  set model $views_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view $model

  # add the named operating conditions ahead of the voltage map
  # The model writer gives only the nominal values, and a timer at the top may look for the group by name.
  set file [open $model]
  set text [read $file]
  close $file
  foreach key {process voltage temperature} {
    if {![regexp "\n  nom_$key : (\[0-9.eE+-\]+);" $text -> nominal($key)]} {
      error "views: FAIL, no nom_$key in $model"
    }
  }
  set at [string first "\n  voltage_map(" $text]
  if {$at < 0} {
    error "views: FAIL, no voltage_map in $model"
  }
  set group "\n  operating_conditions ($condition) {\n    process : $nominal(process);\n    voltage : $nominal(voltage);\n    temperature : $nominal(temperature);\n  }\n  default_operating_conditions : $condition;\n"
  set file [open $model w]
  puts -nonewline $file "[string range $text 0 $at][string range $group 1 end][string range $text $at+1 end]"
  close $file
  puts "views: wrote $model at $condition, $nominal(voltage) V and $nominal(temperature) C"
}
