# Port timing of the flat routed block

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set corner $::env(MODEL_CORNER)
set load $::env(MODEL_LOAD)
set timing_corners [list $corner]
source $flow_dir/corners.tcl

# read the routed netlist and its parasitics at one corner, with the constraints the models were written from
puts "model_compare: $corner flat timing of $::env(CLOCK_DB) with $::env(CLOCK_SPEF)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# Take the uncertainty out, because the model leaves it to the top, and time every port against its clock port
# with no delay outside, so that a slack reads as the requirement at the pin.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 0 [all_inputs]

# port groups and the clock port each is timed against
# The AXI ports run on clk_cfg, which is made inside the block, so the model relates them to clk_core.
set input_groups {
  dsp {dsp_sample* dsp_decision* dsp_error*} clk_rx
  axi {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready} clk_core
  scan {scan_in*} clk_core
}
set output_groups {
  dsp {dsp_coef*}
  afe {afe_ctle_peak* cfg_phase}
  axi {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq}
}
foreach {group patterns clock} $input_groups {
  set_input_delay 0 -clock $clock -min [get_ports $patterns]
  set_input_delay 0 -clock $clock -max [get_ports $patterns]
}

# time the inputs with every output at the top of its load axis in the model
# The model writer times the input checks at those loads, and a setup arc has no load axis to carry them. Where a
# port net is read back inside the block (cfg_arready feeds the read address logic), its slow slew is merged onto
# every path through that gate, and the AXI setup checks move by up to 3.5 ps at SS.
set loads [open $::env(MODEL_INPUT_LOADS)]
gets $loads
set input_loads {}
while {[gets $loads line] >= 0} {
  lassign [split $line ,] name value
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "model_compare: FAIL, $::env(MODEL_INPUT_LOADS) names $name, which is not one port"
  }
  set_load $value $port
  dict set input_loads $name $value
}
close $loads
foreach port [all_outputs] {
  if {![dict exists $input_loads [get_full_name $port]]} {
    error "model_compare: FAIL, $::env(MODEL_INPUT_LOADS) gives no load for [get_full_name $port]"
  }
}
puts "model_compare: $corner timing the inputs with [dict size $input_loads] outputs at their largest model load"

set table [open $::env(MODEL_TABLE) w]
puts $table "group,port,clock,kind,transition,value_ps,latency_rise_ps,latency_fall_ps"

# setup is the clock period less the setup slack, hold the negative hold slack
set arcs 0
foreach {group patterns clock} $input_groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach kind {setup hold} delay {max min} {
        set paths [find_timing_paths -path_delay $delay -${transition}_from $port -group_path_count 1]
        if {![llength $paths]} {
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]

        # The scan inputs have only a bound of one core period that ignores clock latency, so the model can only
        # hold it against the capture clock. Give that register's late clock arrival by edge to compare with.
        set latencies {{} {}}
        if {$group eq "scan"} {
          set clock_pin [get_property $path endpoint_clock_pin]
          set capture [get_property $path endpoint_clock]
          lassign [lmap edge [$capture waveform] {sta::time_sta_ui $edge}] rise fall
          set latencies [list [format %.3f [expr {[get_property $clock_pin arrival_max_rise] - $rise}]] \
            [format %.3f [expr {[get_property $clock_pin arrival_max_fall] - $fall}]]]
        }
        puts $table [join [list $group $name $clock $kind $transition [format %.3f $value] {*}$latencies] ,]
        incr arcs
      }
    }
  }
}

# time the outputs at the constraints' load
set_load $load [all_outputs]

# Time the outputs without reconvergence credit, because the model holds arrivals and no slack. The output delays
# name a register clock pin as reference, so a path from a register on that branch of the tree gets more credit,
# and the path of least slack need not be the earliest or latest one (cfg_arready on the 1.25 GHz grade).
set ::sta_crpr_enabled 0

# clock port to output pin, latest and earliest
# Every output is launched on the first rising edge of its clock at time 0, so its arrival is the delay from the
# clock port; a generated clock's arrival counts from its master's port.
foreach {group patterns} $output_groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach kind {max min} {
        set paths [find_timing_paths -path_delay $kind -${transition}_to $port -group_path_count 1]
        if {![llength $paths]} {
          continue
        }
        set path [lindex $paths 0]
        set clock [get_property $path startpoint_clock]
        set value [get_property $path arrival]
        if {[sta::time_sta_ui [lindex [$clock waveform] 0]] != 0 || $value < 0 || $value >= [get_property $clock period]} {
          error "model_compare: FAIL, $name is not launched on the first edge of [get_name $clock]"
        }

        # check that the path found is the extreme arrival at the port, as the model writer takes it
        set extreme [get_property $port arrival_${kind}_$transition]
        if {abs($extreme - $value) > 0.001} {
          error "model_compare: FAIL, $name $kind $transition arrives at [format %.3f $extreme] ps, where its path\
            of least slack gives [format %.3f $value] ps"
        }
        puts $table [join [list $group $name [get_name $clock] $kind $transition [format %.3f $value] {} {}] ,]
        incr arcs
      }
    }
  }
}
close $table
puts "model_compare: $corner wrote $arcs flat port figures to $::env(MODEL_TABLE)"
