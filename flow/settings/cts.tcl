# Clock tree settings

# corners and modes of timing repair
set timing_corners {SS TT FF}
set timing_modes {func shift}

# tree cells, and clock wires estimated on M5
set cts_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L}

# buffer of each SRAM clock pin, as strong as a leaf of the tree
set cts_macro_buffer BUFx12f_ASAP7_75t_L

# buffer for a clock gate that drives registers alone
set cts_gate_buffer BUFx4f_ASAP7_75t_L

# Buffers behind the clock gate of the output port registers of clk_rx clock them late, and leave the free
# branch with the input port registers early against the mean, which eases the port hold budgets.
set cts_offset_clock clk_rx
set cts_offset_buffers {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# repair after the tree
set cts_setup_margin 10
set cts_hold_margin 5

# scan clock buffer, and root buffers that bring the functional trees together
set cts_scan_clock scan_clk
set cts_scan_buffer BUFx12f_ASAP7_75t_L
set cts_balance_buffer BUFx6f_ASAP7_75t_L
set cts_balance_tolerance 10
set cts_balance_rounds 6
