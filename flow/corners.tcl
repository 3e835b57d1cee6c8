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
set defined_scenes {}
proc define_timing_scenes {modes corners} {
  global corner_libraries macro_liberty defined_scenes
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
