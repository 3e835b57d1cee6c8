# DSP input port hold
# The ports get their buffers before hold repair, so that the repair counts their delay, and each DSP input
# port register is given the smallest delay cell that meets the port margin, where the general repair would
# stack its largest cells. The general repair keeps the release's 5 ps.
set cts_port_buffers_first 1
set cts_port_hold_ports {dsp_sample* dsp_decision* dsp_error*}
set cts_port_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts_port_hold_margin 3
