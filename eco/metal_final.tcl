# Final database of a metal-only fix

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/finish.tcl
source $flow_dir/library.tcl
set design $::env(DESIGN_TOP)

# read the checked layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $library_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${library_macro}.lef
read_def $::env(ECO_EDIT_DIR)/$design.def
set block [ord::get_db_block]

# Take the routing guides of the edit session, so that a later fix can start from this database as from the base.
read_guides $::env(ECO_GUIDES)
set guides 0
set unguided {}
foreach net [$block getNets] {
  set count [llength [$net getGuides]]
  incr guides $count
  if {$count == 0 && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    lappend unguided [$net getName]
  }
}
puts "metal_final: $guides guide boxes read, [llength $unguided] routed nets without guides"
if {$guides == 0 || [llength $unguided] > 0} {
  error "metal_final: FAIL, routed nets without guides: [lrange $unguided 0 9]"
}

# Give back the session's dont_touch marks, which DEF does not carry: the unused spares and their tie nets.
set stream [open $::env(ECO_DONT_TOUCH)]
set marked 0
foreach line [split [read $stream] "\n"] {
  lassign $line kind name
  if {$kind eq ""} {
    continue
  }
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal_final: FAIL, $kind $name of $::env(ECO_DONT_TOUCH) is not in the layout"
  }
  $object setDoNotTouch 1
  incr marked
}
close $stream
puts "metal_final: dont_touch set on $marked cells and nets"

# Extract as the flow's last stage does, with the platform's layer resistance and capacitance loaded first.
set final_dir $::env(ECO_FINAL_DIR)
file mkdir $final_dir
source $platform/setRC.tcl
write_db $final_dir/$design.odb
write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_[lindex $library_vts 0]] $finish_fillers] $final_dir/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef
puts "metal_final: wrote $final_dir/$design.odb, .v and .spef"
