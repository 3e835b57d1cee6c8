# Coua-EQA synthesis

# Take key=value words from the make include: lanes, out, files, sdc, threads, liberty, macro.
foreach word $argv {
    set at [string first = $word]
    if {$at < 1} { error "synth.tcl: expected key=value, got '$word'" }
    set option([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {lanes out files sdc threads liberty macro} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set out $option(out)
file mkdir $out
puts "synth: LANES=$option(lanes), results in $out"

# Read the SS libraries, LVT ahead of SLVT, and the SRAM's view last, since the first library sets the units.
set_thread_count $option(threads)
foreach library $option(liberty) {
    read_liberty $library
}
read_liberty $option(macro)

# Bar the cells that the layout bars, and the flops without a scan twin (DFFHQx4, DFFLQx4).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# read the design
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[string match -* $line] || [string match +* $line]} { error "synth.tcl: $option(files) holds an option ($line); list files only" }
    lappend sources $line
}
close $list
puts "synth: [llength $sources] source files from $option(files)"
read_rtl -top coua_eqa -parameter LANES=$option(lanes) {*}$sources

# Keep every register under its RTL name, with its own polarity, so that sign-off pairs it with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $option(sdc)

# Keep the instantiated clock gates and clock muxes as written, always-enabled gates included.
set clock_cells [get_cells {*u_icg *u_mux *u_select_inv}]
puts "synth: [llength $clock_cells] instantiated clock gate and clock mux cells kept"
set_dont_touch $clock_cells

# The stages let the equivalence check follow each step.
puts "synth: synthesizing"
file delete -force $out/stages
synthesize -stages $out/stages

# write the netlist
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt

# Report the paths that each clock captures, and note the worst slack of each.
set timing [open $out/clocks.txt w]
foreach clock {clk_rx clk_core clk_cfg} {
    report_checks -to [get_clocks $clock] -group_path_count 10 > $out/paths_$clock.txt
    set report [open $out/paths_$clock.txt]
    set found [regexp -line {^\s*(-?[0-9.]+)\s+slack} [read $report] -> worst]
    close $report
    puts $timing "$clock [expr {$found ? $worst : "none"}]"
}
close $timing

# Count cells, area and the SLVT share, macros apart.
set count 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        incr count
        set cell_area [expr {$cell_area + [get_property $cell area]}]
        if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
    }
}
set summary [open $out/summary.txt w]
puts $summary "lanes $option(lanes)"
puts $summary "instances [expr {$count + $macros}]"
puts $summary "standard_cells $count"
puts $summary "macros $macros"
puts $summary "area_um2 [format %.1f [expr {$cell_area + $macro_area}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_share_pct [format %.2f [expr {$count ? 100.0 * $slvt / $count : 0}]]"
close $summary
puts "synth: done"
