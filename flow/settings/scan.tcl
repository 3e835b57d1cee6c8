# Scan settings

set scan_chain_count 8
set scan_length_tolerance 0.10

# clocks in chain order; falling-edge groups lead every chain
set scan_clock_order {clk_rx clk_core clk_cfg}

# plain flop to scan twin
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFHQx4 SDFHx4
  DFFLQx4 SDFLx4
}
set scan_excluded_masters {DFFASRHQN*}

set scan_lockup_rising DLLx1
set scan_lockup_falling DHLx1
set scan_enable_buffer BUFx4f
set scan_enable_fanout 24
