# Routing settings

set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_top_layer M7
set route_layer_adjustment 0.25
