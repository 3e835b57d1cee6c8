# hold margin of the grade's repair on global routes, equal to the margin at the tree
set route_hold_margin 3
