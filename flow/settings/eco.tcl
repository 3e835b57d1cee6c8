# ECO settings

# repair margins on the routed layout
# Both are zero, because the routed layout is timed on its own extraction and sign-off adds no margin.
set eco_setup_margin 0
set eco_hold_margin 0
