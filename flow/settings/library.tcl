# Library settings

# threshold flavours read, first one for taps and fill
set library_vts {L SL}

# cells kept out of every repair
set library_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

set library_macro fakeregfile_128x64

# delay cells, which the pattern above bars, freed for hold repair alone
# An HB4xp67 gives about twice the delay of a BUFx4 of the same width, so hold paths need half the cells.
set library_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
