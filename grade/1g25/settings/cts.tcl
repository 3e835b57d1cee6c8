# DSP input port hold
# The need is set in shift at SS, up to about 27 ps, so one delay cell per register is enough. The ports get
# their buffers before hold repair, so that the repair counts their delay, and each register is given the
# smallest delay cell that meets the margin, where the general repair would stack its largest cells.
set cts_port_buffers_first 1
set cts_port_hold_ports {dsp_sample* dsp_decision* dsp_error*}
set cts_port_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# A margin of 3 ps lets the second delay size serve most DSP port registers
set cts_hold_margin 3
