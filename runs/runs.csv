run,commit,lanes,stage,wns_clk_core_ns,wns_clk_rx_ns,wns_clk_cfg_ns,tns_ns,hold_ns,overflow,drc,cells,std_cell_area_um2,note
001,9374fd3,64,synthesis,-0.069,0.162,-0.014,,,,,40658,6013,first synthesis at LANES 64
001,9374fd3,32,synthesis,-0.032,0.162,0.050,,,,,29824,4429,first synthesis at LANES 32
002,9374fd3,64,placement,-0.096,0.240,0.243,-0.098,,12,,43410,6626,lockup latch path and lf_beat sum
003,15b4c45,64,clock tree,-0.124,,,-0.483,-0.103,,,,,hold repair chased shift port delays read before the shift scenes existed
004,15b4c45,64,clock tree,0.054,,,0.000,0.005,,,,,scenes defined before the constraints; 5403 hold buffers
005,15b4c45,64,detailed route,0.052,,,0.000,0.007,35,1737,,7442,shorts at the pin edge of macro column B
006,15b4c45,64,detailed route,0.039,,,0.000,0.007,23,0,48889,7348,V4 and M5 blocked over the SRAM pin strip; signoff slack, electrical and clocks pass
007,19eca75,64,sign-off,0.054,,,0.000,0.007,,0,50249,7862,first whole sign-off of a clean rebuild; failed structure crossings record
008,eb0c174,64,sign-off,0.054,,,0.000,0.007,,0,50249,7862,whole sign-off of a clean rebuild with the crossings and allowances listed
009,126a538,64,detailed route,0.053,,,0.000,0.0065,43,0,50095,7785,trial: HB delay cells freed for hold repair; 3476 hold buffers (3.11%)
009,039ca38,64,detailed route,0.048,,,0.000,0.0077,22,0,48750,7683,trial: scan groups ordered by clock gate as well; 2193 hold buffers (2.09%)
009,86d9a44,64,detailed route,0.060,,,0.000,0.0065,11,0,49481,7732,trial: root clock muxes locked at their ports; shift insertion 328 ps
010,039ca38,64,sign-off,0.052,,,0.000,0.0075,22,0,48750,7683,whole sign-off at the fixed outline; failed frozen (start equals final) and record
011,2658da0,64,sign-off,0.062,,,0.000,0.0067,22,0,49972,7768,tap walk stops at the last tap; ECO added 367 hold cells; SIGNOFF PASS with --record; shift insertion 342 ps
012,86d9a44,64,sign-off,0.063,,,0.000,0.0058,11,0,49481,7732,run of record at the fixed outline; SIGNOFF PASS with --record; 2830 hold buffers (2.57%)
013,a0fae5b,64,sign-off,0.063,,,0.000,0.0058,11,0,49481,7732,release 1.0 with --release; SIGNOFF PASS with the record judged and all five faults caught
014,c62de3d,64,ECO sign-off,,,,,,,,49563,,CLAMP_COUNT ECO on release 1.0 from the working tree before c62de3d; failed parasitics (43 nets on the new flops' unescaped names); port_buffers (cfg_araddr[3]); equiv and gatesim (cfg_rdata[3])
015,c62de3d,64,ECO sign-off,,,,,,,0,49564,,flops named escaped and a port given its own buffer; failed equiv and gatesim on cfg_rdata[3] (a released gate rewired by repair); stopped before faults and record
016,880e037,64,ECO sign-off,0.061,,,0.000,0.0059,,0,49565,7744,release 1.1 with --record; SIGNOFF PASS; 258 cells added; 174 removed; 0 moved; 1163 nets rerouted
017,4717f96,64,sign-off,0.063,,,0.000,0.0058,11,0,49481,7732,clean checkout; release 1.0 with --release: SIGNOFF PASS; record and six faults judged; own checks PASS; the ECO stage then stopped on a missing log folder after its proof passed
018,e7b3717,64,ECO sign-off,0.061,,,0.000,0.0059,,0,49565,7744,run 017's checkout with e7b3717 pulled; release 1.1 with --release: SIGNOFF PASS; record judged; goals met; three faults caught; own checks PASS
019,22f875b,64,timing,-0.084,0.156,-0.091,-8.371,,,,49565,7744,release 1.1's routed layout timed at SS with the grade's constraints (clk_core 800 ps); 233 failing endpoints; worst AXI input and CTLE level sums
020,22f875b,64,placement,0.037,0.216,0.172,0.000,,,,42350,6458,grade synthesis at 800 ps (2.85% SLVT) and placement with the release settings; every class above +43 ps at placement
021,cc2019a,64,global route,-0.0003,,,,0.0057,9,,49966,7821,grade trial A with the release settings; SLVT swapped back to LVT by repair; DSP port hold cells 99.4 um2
021,cc2019a,64,global route,0.034,,,,0.0069,38,,49463,7744,grade trial B with SLVT free for repair; DSP port hold cells 86.6 um2
022,0035d1b,64,global route,0.026,,,,0.0061,27,,48755,7689,grade G: input ports buffered before hold repair and one sized delay cell per DSP port register; 640 cells 47.7 um2
023,706d544,64,route,0.059,0.179,0.114,0.000,0.0046,35,0,48739,7689,grade J: only inputs buffered early; closure ECO changed nothing; check-models misses on cfg_arready min fall (5.0 ps at SS)
024,706d544,64,sign-off,0.062,,,0.000,0.0059,35,0,48739,7689,grade with --record; SIGNOFF PASS; four faults caught; own checks PASS but check-models
025,0027066,64,sign-off,0.062,,,0.000,0.0059,35,0,48739,7689,fresh clone; releases 1.0 and 1.1 and the grade with --release: SIGNOFF PASS for all three; records judged; faults 6/3/5 caught; own checks PASS on 1.0 and 1.1; grade's check-models fails on cfg_arready min fall
026,b8bb9bc,64,route,0.042,0.156,0.172,0.000,0.0034,39,0,50713,7920,production base: 79 spare groups (1840 cells) fixed before placement; 48873 cells without spares; DSP port hold cells 640 46.99 um2; own checks PASS
027,4b1d1fe,64,sign-off,0.046,,,0.000,0.0052,39,0,50713,7920,production base with --record; SIGNOFF PASS 31 passed; five faults caught; spare report PASS on every stage
028,81b6eed,64,sign-off,0.046,,,0.000,0.0052,39,0,50713,7920,fresh clone; releases 1.0 and 1.1 the grade and the base with --release: SIGNOFF PASS for all four; records judged; faults 6/3/6/7 caught; own checks PASS on all four; DEFs 13d0d831 bdb35f19 c8b747b2
029,238e582,64,route,0.042,0.156,0.158,0.000,,0,0,50713,7920,release 1.4: 26 spares of the base rewired in metal (2 flops 24 gates) and 55 nets routed in the router's edit session; budget met before routing; own checks PASS; mask list M1 to M7 and V1 to V6
030,2da2aa8,64,sign-off,0.046,,,0.000,0.0051,,0,50713,7920,release 1.4 with --record; SIGNOFF PASS 31 passed; no cell added removed resized or moved; 55 nets rerouted of at most 70; six faults caught
031,12c4470,64,sign-off,0.046,,,0.000,0.0051,,0,50713,7920,fresh clone on a new machine; releases 1.0 1.1 the grade the base and 1.4 with --release: SIGNOFF PASS for all five; records judged; faults 6/3/6/7/9 caught; own checks PASS on all five; DEFs 13d0d831 aadebb6b bdb35f19 c8b747b2 4a4c3d5f
032,27d6f28,64,timing,,,,,,,,,,shift TT hold of dsp_error[17] on run 031's base and fix against four budget references: layouts agree within 0.03 ps per reference; sign-off's references 1.6 ps apart explain +5.2 against +6.7 ps
033,56fffcd,64,sign-off,,,,,,,,,,release 1.0 layout of run 031: signoff --only faults 5 of 5 caught in 667 s; views_corner_mix (FF model written with the SS cells loaded after FF) caught by the views check
034,778c215,64,timing,,,,,,,,,,run 031 layouts of all five designs: each scene alone against all six scenes in one session; between registers equal within 0.0000 ps; port budgets differ by up to 18.5 ps setup and 14.1 ps hold
035,809f592,64,sign-off,,,,,,,,,,release 1.4 layout of run 031: signoff --only power 88.889 mW (macros 72.477); port duty write 39.40% read 30.83%; idle power 78.514 mW on the workload's window after reset; DSP port registers 1.36 mW
036,0b5c151,64,route,0.053,,,0.000,0.0059,36,0,50758,7909,layout A (flow of the working tree before 179245a): 20 macro clock gates hung ahead of each pin's buffer one tree level up; rclk -3.6 to +9.9 ps from its registers before routing; budgets one reference for all corners
037,33e4ecd,64,sign-off,0.058,,,0.000,0.0047,34,0,50714,7905,layout B: budgets read per corner; scene mix equal on every figure; SIGNOFF PASS with --record on the third run (first two: spare_moved fault's command); 55.147 mW; idle 27.322 mW (34.8%); own checks PASS
038,7dc16d9,64,sign-off,0.058,,,0.000,0.0047,,0,50714,7905,fresh clone; make signoff SIGNOFF_DESIGNS=lp with --release: SIGNOFF PASS 32 passed; faults 7/7; record 20/20; lp-checks PASS; DEF 63068aa4; 1 h 35 min
039,7b3a22b,64,sign-off,0.058,,,0.000,0.0047,,0,50714,7905,fresh clone on a new machine; all six designs with --release: SIGNOFF PASS for each (32 passed); faults 7/3/6/7/9/7 caught; records 20/20; own checks and check-scene-mix PASS on all six; DEFs 13d0d831 aadebb6b bdb35f19 c8b747b2 4a4c3d5f 63068aa4; 2 h 17 min; figure columns are release 1.5's
