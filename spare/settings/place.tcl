# Spare cells
# Groups are spread so that every standard cell lies within spare_reach (Manhattan) of one. The grid is planned
# to a shorter distance from the group centres, which leaves room for the cells' own size and legalization.
set spare_reach 15.0
set spare_reach_plan 14.5
set spare_edge_keepoff 2.0
set spare_group_width 3.0
set spare_group_rows 4
# cells per group, and those given only where a chain may cross from clk_rx to clk_core
set spare_cells {
  sdfh SDFHx1 2
  nand2 NAND2x1 3
  nor2 NOR2x1 3
  inv INVx1 2
  aoi22 AOI22x1 2
  oai22 OAI22x1 2
  xor2 XOR2x1 1
  xnor2 XNOR2x1 1
  and2 AND2x2 1
  or2 OR2x2 1
  buf BUFx2 2
  tielo TIELOx1 1
  tiehi TIEHIx1 1
  hb2 HB2xp67 1
  dll DLLx1 1
}
set spare_latch_regions {port_band pin_channel}
