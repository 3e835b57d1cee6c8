# Timing of a spare-cell patch on the base's placement

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set mode $::env(MAP_MODE)
set corner $::env(MAP_CORNER)
set timing_corners [list $corner]
source $flow_dir/corners.tcl
source $flow_dir/settings/place.tcl
set out_dir $::env(MAP_DIR)
set tag $::env(MAP_TAG)
file mkdir $out_dir

# read the base layout, and the patch where one is given
puts "metal_map: $tag, $mode at $corner on $::env(MAP_DB)"
read_db $::env(MAP_DB)
set block [ord::get_db_block]
if {$::env(MAP_EDITS) ne ""} {
  source $::env(MAP_EDITS)
  puts "metal_map: edits of $::env(MAP_EDITS) applied"
}
set ::clock_tree_built 1
define_timing_scenes [list $mode] $timing_corners
set_propagated_clock [all_clocks]
if {$::env(MAP_SPEF) ne ""} {
  read_spef $::env(MAP_SPEF)
} else {
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# slack at each endpoint and through each tapped net
set delay [expr {$::env(MAP_CHECK) eq "setup" ? "max" : "min"}]
set out [open $out_dir/$tag.tsv w]
puts $out "kind\tobject\tslack_ps\tarrival_ps\tstartpoint\tendpoint"
proc write_path {kind object paths} {
  global out
  if {[llength $paths] == 0} {
    puts $out "$kind\t$object\tnone\t-\t-\t-"
    return
  }
  set path [lindex $paths 0]
  puts $out [join [list $kind $object [format %.1f [get_property $path slack]] \
    [format %.1f [get_property $path arrival]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]] "\t"]
}
set pins {}
set stream [open $::env(MAP_ENDPOINTS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  foreach pin [lrange $line 0 1] {
    if {$pin ne "-" && $pin ni $pins} {
      lappend pins $pin
    }
  }
}
close $stream
foreach pin $pins {
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {[llength $found] == 0} {
    puts $out "endpoint\t$pin\tmissing\t-\t-\t-"
    continue
  }
  write_path endpoint $pin [find_timing_paths -to $found -path_delay $delay -group_path_count 1]
}
set stream [open $::env(MAP_NETS)]
foreach line [split [read $stream] "\n"] {
  set name [lindex $line 0]
  if {$name eq "" || [lindex $line 1] ne "tapped"} {
    continue
  }
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts $out "through\t$name\tmissing\t-\t-\t-"
    continue
  }
  write_path through $name [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
}
close $stream
close $out
puts "metal_map: wrote $out_dir/$tag.tsv"

# the patched netlist and database on the base's placement
if {$::env(MAP_WRITE) eq "1"} {
  write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_L] $::env(MAP_FILLERS)] $out_dir/patched.v
  write_db $out_dir/patched.odb
  puts "metal_map: wrote $out_dir/patched.v and $out_dir/patched.odb"
}
