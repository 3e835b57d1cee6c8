rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/clock_divider.sv
rtl/reset_sync.sv
rtl/bit_sync.sv
rtl/snapshot_ram.sv
rtl/snapshot_mem.sv
rtl/capture.sv
rtl/coef_port.sv
rtl/row_reader.sv
rtl/corr_tap.sv
rtl/correlator.sv
rtl/tap_update.sv
rtl/ctle_stats.sv
rtl/adapt_ctrl.sv
rtl/cfg_axi.sv
rtl/cfg_regs.sv
rtl/coua_eqa.sv
