# Finishing settings

# row fill in both flavours, without decaps, which break spacing to routed wires
set finish_fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# cells with no layout of their own, kept as their LEF abstract in the GDS
set finish_gds_allow_empty {fakeregfile_*}

# picture width in pixels
set finish_picture_width 280

# layout picture without wiring, about 1,000 pixels high on the 2:1 die
set finish_layout_picture_width 500
