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
