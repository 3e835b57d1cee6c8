# Worst slack per capture clock, in scenes loaded alone or all together

# The repair sessions of the flow load both modes at SS, TT and FF together, each scene with
# its own corner's cells. This session writes, for every scene that it loads, the worst setup
# and hold slack of each capture clock, so that a comparison can show whether loading the
# other scenes changes what one scene sees.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# load the scenes as the layout's repair stages do, a mode for each corner where its settings say so
if {[info exists ::env(SCENE_MIX_SETTINGS)] && $::env(SCENE_MIX_SETTINGS) ne ""} {
  source $::env(SCENE_MIX_SETTINGS)
}
set modes $::env(SCENE_MIX_MODES)
set timing_corners $::env(SCENE_MIX_CORNERS)
set table $::env(SCENE_MIX_TABLE)
source $flow_dir/corners.tcl

puts "scene_mix: modes $modes at [join $timing_corners {, }] on $::env(CLOCK_DB) with $::env(CLOCK_SPEF)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
define_timing_scenes $modes $timing_corners
propagate_clocks $modes
read_spef $::env(CLOCK_SPEF)

set file [open $table w]
puts $file "mode,corner,delay,paths,clock,slack_ps,endpoint"
set rows 0
foreach mode $modes {
  foreach corner $timing_corners {
    set scene ${mode}_[string tolower $corner]
    if {[llength [timing_mode_names $mode]] > 1} {
      select_mode $mode $corner
    }
    foreach delay {min max} {
      # the worst path of every path group, kept per capture clock, between registers and on the port paths
      # Port budgets count from a register that the constraints pick when they are read, so they are kept apart.
      set classes [list registers [list -from [all_registers] -to [all_registers]] \
        inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]]
      foreach {paths through} $classes {
        set worst [dict create]
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$through] {
          set clock [get_property $path endpoint_clock]
          set name [expr {$clock eq "" ? "none" : [get_property $clock name]}]
          set slack [get_property $path slack]
          if {![string is double -strict $slack]} {
            error "scene_mix: FAIL, no slack for a $delay path of $name in $scene"
          }
          if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack [get_full_name [get_property $path endpoint]]]
          }
        }
        if {![dict size $worst]} {
          error "scene_mix: FAIL, no $delay path of $paths in $scene"
        }
        dict for {name figure} $worst {
          lassign $figure slack endpoint
          puts $file [format "%s,%s,%s,%s,%s,%.4f,%s" $mode $corner $delay $paths $name $slack $endpoint]
          incr rows
        }
      }
    }
  }
}
close $file
puts "scene_mix: $rows rows in $table"
