# Timing scenes by mode and corner

source [file join [file dirname [info script]] settings library.tcl]
set platform $::env(PLATFORM_DIR)

# read the cells at every corner, and the SRAM's typical view once
set corner_libraries {}
foreach corner $timing_corners {
  set files {}
  foreach vt $library_vts {
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libraries $corner $files
}
set macro_liberty $platform/lib/NLDM/${library_macro}.lib
read_liberty $macro_liberty
set_dont_use $library_dont_use

# pair each mode with every corner, then read its constraints
# The scenes come first, because port budgets measured before a mode has a scene stay ideal.
# With timing_budgets_per_corner set, each scene gets a copy of its mode of its own, because the constraints pick
# the reference register of every port budget once per mode. Each corner then counts its budgets from its own
# reference, as sign-off does with one corner loaded.
set defined_scenes {}
set scene_modes {}
proc define_timing_scenes {modes corners} {
  global corner_libraries macro_liberty defined_scenes scene_modes
  if {[info exists ::timing_budgets_per_corner] && $::timing_budgets_per_corner} {
    foreach mode $modes {
      foreach corner $corners {
        set scene ${mode}_[string tolower $corner]
        set name ${mode}@[string tolower $corner]
        set_mode $name
        if {$scene ni $defined_scenes} {
          define_scene $scene -mode $name -liberty [concat [dict get $corner_libraries $corner] [list $macro_liberty]]
          lappend defined_scenes $scene
          dict lappend scene_modes $mode $name
        }
      }
    }
    foreach mode $modes {
      foreach name [dict get $scene_modes $mode] {
        read_corner_sdc $name ${mode}_[lindex [split $name @] 1] $::env([string toupper $mode]_SDC)
      }
    }
    select_mode [lindex $modes 0]
    return
  }
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      set scene ${mode}_[string tolower $corner]
      if {$scene ni $defined_scenes} {
        define_scene $scene -mode $mode -liberty [concat [dict get $corner_libraries $corner] [list $macro_liberty]]
        lappend defined_scenes $scene
      }
    }
  }
  foreach mode $modes {
    read_sdc -mode $mode $::env([string toupper $mode]_SDC)
  }
  set_mode [lindex $modes 0]
}

# Read a mode's constraints while the session lists only its one scene, because the mean-arrival procedure of
# the constraints ranks the registers over every scene that the session lists, and would pick one reference
# for all corners.
proc read_corner_sdc {name scene file} {
  rename ::sta::scenes ::sta::scenes_of_session
  proc ::sta::scenes {} [format {
    set kept {}
    foreach scene [::sta::scenes_of_session] {
      if {[$scene name] eq "%s"} {
        lappend kept $scene
      }
    }
    return $kept
  } $scene]
  set failed [catch {read_sdc -mode $name $file} message options]
  rename ::sta::scenes {}
  rename ::sta::scenes_of_session ::sta::scenes
  if {$failed} {
    return -options $options $message
  }
}

# the modes that time a mode's scenes, one, or one a corner with timing_budgets_per_corner
proc timing_mode_names {mode} {
  global scene_modes
  if {[dict exists $scene_modes $mode]} {
    return [dict get $scene_modes $mode]
  }
  return [list $mode]
}

# make a mode current, at the corner named or else at its first
proc select_mode {mode {corner ""}} {
  set names [timing_mode_names $mode]
  set name [lindex $names 0]
  if {$corner ne "" && "${mode}@[string tolower $corner]" in $names} {
    set name ${mode}@[string tolower $corner]
  }
  set_mode $name
}

# propagate the clocks of every mode, then make the first mode current
proc propagate_clocks {modes} {
  foreach mode $modes {
    foreach name [timing_mode_names $mode] {
      set_mode $name
      set_propagated_clock [all_clocks]
    }
  }
  select_mode [lindex $modes 0]
}
