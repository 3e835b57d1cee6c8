# Placement gate

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/library.tcl
set place_dir $::env(PLACE_DIR)
read_db $place_dir/placed.odb
read_sdc $::env(DESIGN_SDC)
set failed 0

# find supply pins left off the grid
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "gate: $open supply pins unconnected"
if {$open} {
  set failed 1
}

# find endpoints and ports that no constraint reaches
check_setup -verbose -unconstrained_endpoints > $place_dir/reports/unconstrained.rpt
set report [open $place_dir/reports/unconstrained.rpt]
set text [read $report]
close $report
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
puts "gate: $unconstrained unconstrained endpoints, list in $place_dir/reports/unconstrained.rpt"
if {$unconstrained} {
  set failed 1
}

# check the legality of every cell and macro
if {[catch {check_placement} message]} {
  puts "gate: illegal placement, $message"
  set failed 1
} else {
  puts "gate: placement legal"
}

if {$failed} {
  error "gate: the placed design fails"
}
