# DSP input port hold on global routes, at the margin of the tree
set route_port_hold_margin 3
