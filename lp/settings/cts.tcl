# Gated SRAM clock pins
# A pin behind its clock gate is fed this many tree levels nearer the root than the leaf of its nearest register,
# because the gate adds about one tree level of delay ahead of the pin's buffer.
set cts_macro_gate_levels 1

# Port budgets a corner
# The repair stages give each scene a mode of its own, so that every corner counts its port budgets from the
# register that the constraints pick at that corner alone, as sign-off does.
set timing_budgets_per_corner 1
