# Coua-EQA 1.25 GHz grade, functional mode

# clocks
create_clock -name clk_rx -period 1204.4 [get_ports clk_rx]
create_clock -name clk_core -period 800 [get_ports clk_core]

# Create clk_cfg on the leaf pin of the divider's clock gate, whose enable toggles every core cycle.
# The layout is timed flat, so the module pin above it is never named.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} [get_pins u_divider.u_gate.u_icg/GCLK]

# clk_cfg rises with every second clk_core edge, so paths between the two are timed as one synchronous clock.
# A clk_core to clk_cfg path has one core period less the 55 ps of clk_cfg (745 ps), and a clk_cfg to clk_core
# path one core period less the 30 ps of clk_core (770 ps).

# uncertainty
set_clock_uncertainty -setup 36 [get_clocks clk_rx]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 55 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks {clk_rx clk_core clk_cfg}]

# Hold test_mode and scan_en low, so the root muxes pass the functional clocks and the flops load their data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# DSP port, west edge
set rx_outside [at_mean_arrival clk_rx]
set dsp_inputs [get_ports {dsp_sample* dsp_decision* dsp_error*}]
set_input_delay {*}$rx_outside -max 785 $dsp_inputs
set_input_delay {*}$rx_outside -min 20 $dsp_inputs
set dsp_outputs [get_ports dsp_coef*]
set_output_delay {*}$rx_outside -max 785 $dsp_outputs
set_output_delay {*}$rx_outside -min -15 $dsp_outputs

# AFE control, north edge, and the clk_cfg phase, south edge
set core_outside [at_mean_arrival clk_core]
set core_outputs [get_ports {afe_ctle_peak* cfg_phase}]
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite slave and interrupt, south edge
set cfg_outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set_input_delay {*}$cfg_outside -max 720 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set axi_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq}]
set_output_delay {*}$cfg_outside -max 720 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# asynchronous resets

# rx_rst_n and core_rst_n are asynchronous and reach only the reset synchronizers, which resolve the release.
# Bound their paths to one core period and drop the removal check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# crossings, clk_core and clk_cfg to clk_rx

# The commit request is bounded to 0.3 ns, so that the port registers load within five clk_rx cycles of the bank copy.
# Its first synchronizer stage has no hold check against clk_core.
set_max_delay 300 -ignore_clock_latency -from [get_cells {u_tap_update.commit_request$*}] -to [get_cells {u_coef_port.u_request_sync.meta$*}]
set_false_path -hold -from [get_cells {u_tap_update.commit_request$*}] -to [get_cells {u_coef_port.u_request_sync.meta$*}]

# The commit bank is held while the request is high and loads the port registers on the synchronized request.
# Bound it to one core period, inside the two clk_rx edges that the request takes.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_tap_update.commit_bank*] -to [get_clocks clk_rx]
set_false_path -hold -from [get_cells u_tap_update.commit_bank*] -to [get_clocks clk_rx]

# The arm request enters the capture unit through a two-stage synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_adapt_ctrl.arm$*}] -to [get_cells {u_capture.u_arm_sync.meta$*}]
set_false_path -hold -from [get_cells {u_adapt_ctrl.arm$*}] -to [get_cells {u_capture.u_arm_sync.meta$*}]

# The capture settings are shadowed when arm rises and are loaded only after the synchronized arm.
# Bound them to one core period, inside the two clk_rx edges that arm takes.
set capture_settings [get_cells {u_adapt_ctrl.holdoff* u_adapt_ctrl.trigger_mode$*}]
set capture_counters [get_cells {u_capture.holdoff_count* u_capture.software_trigger$*}]
set_max_delay 800 -ignore_clock_latency -from $capture_settings -to $capture_counters
set_false_path -hold -from $capture_settings -to $capture_counters

# The software trigger level from clk_cfg enters the capture unit through a two-stage synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_cfg_regs.trigger_level$*}] -to [get_cells {u_capture.u_trigger_sync.meta$*}]
set_false_path -hold -from [get_cells {u_cfg_regs.trigger_level$*}] -to [get_cells {u_capture.u_trigger_sync.meta$*}]

# crossings, clk_rx to clk_core

# Capture done enters the core side through a two-stage synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_capture.done$*}] -to [get_cells {u_adapt_ctrl.u_done_sync.meta$*}]
set_false_path -hold -from [get_cells {u_capture.done$*}] -to [get_cells {u_adapt_ctrl.u_done_sync.meta$*}]

# The released rx reset reaches the core side as rx_in_reset through a two-stage synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_rx_reset_sync.rst_n$*}] -to [get_cells {u_adapt_ctrl.u_rx_ready_sync.meta$*}]
set_false_path -hold -from [get_cells {u_rx_reset_sync.rst_n$*}] -to [get_cells {u_adapt_ctrl.u_rx_ready_sync.meta$*}]

# The commit acknowledge returns through a two-stage synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_coef_port.commit_ack$*}] -to [get_cells {u_tap_update.u_ack_sync.meta$*}]
set_false_path -hold -from [get_cells {u_coef_port.commit_ack$*}] -to [get_cells {u_tap_update.u_ack_sync.meta$*}]

# scan paths

# scan_in and scan_out serve shift mode only. In func they meet flop scan inputs that scan_en deselects, in any of
# the three domains, so bound them like asynchronous pins and drop their hold checks. The arrival on clk_core only
# gives the bound a start, so that the chain heads' scan inputs are not left unconstrained.
set_input_delay 0 -clock clk_core [get_ports scan_in*]
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 800 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# A lockup latch hands a chain from one domain to the next during shift. In func it reaches only a scan input that
# scan_en deselects, yet that setup check crosses domains, so it gets the crossing bound. The latches exist only
# once the chains are stitched.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
    set_max_delay 800 -ignore_clock_latency -from $scan_lockups
    set_false_path -hold -from $scan_lockups
}
