# Floorplan settings

# outline, fixed at RTL freeze
# The die was sized once from the frozen netlist with scan flops at 54% starting utilization.
# It no longer follows the netlist, so the macro slots and pins stay where they are.
set floorplan_die_size {96.93 193.86}
set floorplan_aspect 2
set floorplan_utilization 54
set floorplan_utilization_tolerance 1.0

# east and west margin, twice that north and south to keep the die at the aspect
set floorplan_margin 0.54

# regions, west to east
set floorplan_port_band 8.0
set floorplan_pin_channel 16.0
set floorplan_back_gap 2.0

# macro stacks
set floorplan_macro_pitch_max 35.6
set floorplan_macro_pitch_min 33.6
set floorplan_macro_halo 1.0

# bit planes, south to north
set floorplan_column_a {0 1 2 3 4}
set floorplan_column_b {5 6 9 7 8}
set floorplan_three_columns {{0 1 2 3} {4 5 7} {8 6 9}}

# taps
set floorplan_tap_distance 25

# pins
set pins_west_layer M4
set pins_east_layer M4
set pins_north_layer M5
set pins_south_layer M5
set pins_west {clk_rx rx_rst_n dsp_*}
set pins_east {clk_core}
set pins_north {afe_*}
set pins_south {core_rst_n cfg_* scan_* test_mode}
set pins_min_tracks 2
set pins_corner_keepout 2.0
