run,commit,lanes,stage,wns_clk_core_ns,wns_clk_rx_ns,wns_clk_cfg_ns,tns_ns,hold_ns,overflow,drc,cells,std_cell_area_um2,note
001,9374fd3,64,synthesis,-0.069,0.162,-0.014,,,,,40658,6013,first synthesis at LANES 64
001,9374fd3,32,synthesis,-0.032,0.162,0.050,,,,,29824,4429,first synthesis at LANES 32
002,9374fd3,64,placement,-0.096,0.240,0.243,-0.098,,12,,43410,6626,lockup latch path and lf_beat sum
