# Power grid settings

set pdn_rail_width 0.018

set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3

set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513

set pdn_m7_width 0.544
set pdn_m7_spacing 0.48
set pdn_m7_pitch 10.8
set pdn_m7_offset 2.0

# macro straps over the M4 supply pins
set pdn_macro_m5_pitch 2.7
set pdn_macro_m5_offset 0.6

# V6 cuts are drawn 34 nm apart by default and the deck asks for 45
set pdn_m6_m7_cut_pitch 0.08
