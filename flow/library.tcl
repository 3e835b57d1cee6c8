# Slow corner libraries

source [file join [file dirname [info script]] settings library.tcl]
set platform $::env(PLATFORM_DIR)

# read the standard cells at SS, 0.63 V, 100 C
foreach vt $library_vts {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# read the snapshot SRAM, whose only view is typical
read_liberty $platform/lib/NLDM/${library_macro}.lib

set_dont_use $library_dont_use
