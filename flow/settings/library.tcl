# Library settings

# threshold flavours read, first one for taps and fill
set library_vts {L SL}

# cells kept out of every repair
set library_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

set library_macro fakeregfile_128x64
