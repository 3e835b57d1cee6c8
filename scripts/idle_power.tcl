# Idle power of a routed netlist

set out $::env(IDLE_OUT)
puts "idle_power: $::env(IDLE_NETLIST) with $::env(IDLE_SPEF) at TT"

# read the netlist, its constraints and parasitics
foreach library $::env(IDLE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(IDLE_NETLIST)
link_design $::env(IDLE_TOP)
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]

# A synthesized netlist has no parasitics yet, and is then timed with pin loads alone.
if {$::env(IDLE_SPEF) ne ""} {
  read_spef $::env(IDLE_SPEF)
}

# annotate every net and input port with its activity in the window
set_cmd_units -time ns
source $::env(IDLE_ACTIVITY)
set annotated 0
set nets 0
foreach net [get_nets *] {
  incr nets
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists idle_activity($name)]} {
    continue
  }
  lassign $idle_activity($name) density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr annotated
}
set ports_annotated 0
set ports [all_inputs]
foreach port $ports {
  set name [get_full_name $port]
  if {[info exists idle_activity($name)]} {
    lassign $idle_activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr ports_annotated
  }
}
puts "idle_power: annotated $annotated of $nets nets and $ports_annotated of [llength $ports] input ports"

# report the groups and every instance
report_power -digits 6 > $out/power.rpt
report_power -digits 6 -instances [get_cells *] > $out/instances.rpt
puts "idle_power: reports in $out"
