# Placement settings

set place_density 0.62
set place_initial_density 0.62
set place_seed 1
set place_max_utilization 70

# timing report at placement
set place_derate_early 0.95
set place_derate_late 1.05
set place_report_paths 5
