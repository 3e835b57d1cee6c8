# SLVT cells are free for repair, since a clock of 800 ps needs them on some paths (within 25% of the cells)
set library_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
