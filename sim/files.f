sim/cells/ICGx1_ASAP7_75t_L.sv
sim/cells/INVx1_ASAP7_75t_L.sv
sim/cells/AO22x2_ASAP7_75t_L.sv
sim/fakeregfile_128x64.sv
