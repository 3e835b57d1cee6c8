# Routing settings

set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_top_layer M7
set route_layer_adjustment 0.25

# repair on global routes
set route_setup_margin 5
set route_hold_margin 5

# detailed route
set route_bottom_layer M1
set route_end_iteration 64

# The global router counts edges over the capacity left by the layer adjustment.
# Up to this many such edges, where tracks are still free, are left to the detailed router.
set route_overflow_limit 50

# layers kept off the SRAM pin edges
set route_pin_edge_blocked_layers {V4 M5}

# ports that the constraints hold constant in every mode
set route_constant_ports {test_mode scan_en}

# buffer between a port and logic
set route_port_buffer BUFx2_ASAP7_75t_L
