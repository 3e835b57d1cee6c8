# Coua-EQA 1.25 GHz grade, scan shift mode

# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# uncertainty
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold test_mode and scan_en high, so the root muxes pass scan_clk to every flop and the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the snapshot SRAM by 10% each way, because its Liberty is a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# scan ports, south edge
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$scan_outside -max 4000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# The functional ports reach flops that scan_clk clocks during shift, so time them at the same 40%.
# The DSP keeps its own 20 ps minimum output delay during shift, so its inputs keep that minimum here too.
set dsp_inputs [get_ports {dsp_sample* dsp_decision* dsp_error*}]
set_input_delay {*}$scan_outside -max 4000 $dsp_inputs
set_input_delay {*}$scan_outside -min 20 $dsp_inputs
set axi_inputs [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$scan_outside -max 4000 $axi_inputs
set_input_delay {*}$scan_outside -min 0 $axi_inputs
set other_outputs [get_ports -filter "direction == output" {dsp_* afe_* cfg_*}]
set_output_delay {*}$scan_outside -max 4000 $other_outputs
set_output_delay {*}$scan_outside -min 0 $other_outputs

# asynchronous resets

# rx_rst_n and core_rst_n are asynchronous and reach only the reset synchronizers, which resolve the release.
# Bound their paths to one core period and drop the removal check. The grade's limit of 800 ps holds in every
# mode, so shift keeps the functional bound although no core clock runs here.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]
