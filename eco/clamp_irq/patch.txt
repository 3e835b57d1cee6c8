# Clamp interrupt on the production base, in spare cells
#
# flop NAME REGISTER GROUPS D= QN= CLK= SE= SI= budget=BASE_REGISTER
#                                                   a spare SDFHx1 that implements REGISTER of the patched netlist,
#                                                   timed against the base's slack at BASE_REGISTER
# gate NET CELL GROUPS PIN=NET ...                  a spare gate whose output is NET
# rewire CELL/PIN NET                               a base pin moved to NET
# A net that no flop or gate drives is a base net, tapped where it is. GROUPS lists the groups a cell may take.

# clamp_hit event: iteration_event (its QN is _009669_) with CLAMP_COUNT (QNs _000152_ to _000157_) not 0
gate count_set01 NAND2x1 g14 A=_000152_ B=_000153_
gate count_set23 NAND2x1 g14 A=_000154_ B=_000155_
gate count_clear03 NOR2x1 g14 A=count_set01 B=count_set23
gate count_clear45 AND2x2 g14 A=_000156_ B=_000157_
gate clamp_hit_event AOI22x1 g14 A1=count_clear03 A2=count_clear45 B1=_009669_ B2=_009669_

# write data bit 2: the port (early_port_net_563129) until it is held, then held_data[2] (_011434_);
# net2233 is data_held low and net1141 data_held high
gate write_data2_n AOI22x1 g27 A1=early_port_net_563129 A2=net2233 B1=_011434_ B2=net1141
gate write_data2 INVx1 g27 A=write_data2_n

# IRQ_STATUS[2]: set by the event over a W1C clear (_013056_ selects the clear), reset by _012501_ high
gate irq_status_q INVx1 g27 A=irq_status_qn
gate irq_status_keep NAND2x1 g27 A=_013056_ B=write_data2
gate irq_status_z AOI22x1 g27 A1=irq_status_q A2=irq_status_keep B1=clamp_hit_event B2=clamp_hit_event
gate irq_status_d NOR2x1 g27 A=irq_status_z B=_012501_
flop irq_status u_cfg_regs.irq_status[2]$_DFF_P_ g27 D=irq_status_d QN=irq_status_qn CLK=clknet_leaf_5__010430_ SE=scan_en_tree_0_57_net SI=_000177_ budget=u_cfg_regs.irq_status[1]$_DFF_P_

# IRQ_ENABLE[2]: loads write data when _013026_ (hold) is low, holds through _013028_ (not reset and hold)
gate irq_enable_write NOR2x1 g27 A=_013026_ B=_012501_
gate irq_enable_new_n NAND2x1 g27 A=irq_enable_write B=write_data2
gate irq_enable_old_n OR2x2 g27 A=irq_enable_qn B=_013028_
gate irq_enable_d NAND2x1 g27 A=irq_enable_new_n B=irq_enable_old_n
flop irq_enable u_cfg_regs.irq_enable[2]$_DFFE_PP_ g27 D=irq_enable_d QN=irq_enable_qn CLK=clknet_leaf_5__010430_ SE=scan_en_tree_0_57_net SI=irq_status_qn budget=u_cfg_regs.irq_enable[1]$_DFFE_PP_

# scan chain: the next flop after irq_status[1] now follows the two new flops
rewire u_cfg_regs.update_deadzone[1]$_DFFE_PP_/SI irq_enable_qn

# cfg_irq: the third source, both next states already hold the reset
gate irq_source2 AND2x2 g27 A=irq_status_d B=irq_enable_d
gate irq_d OR2x2 g23 A=_048890_ B=irq_source2
rewire u_cfg_regs.irq$_DFF_P_/D irq_d

# read data bit 2: IRQ_STATUS (_011641_ low) or IRQ_ENABLE (net2307 and _011559_ low) on a register read
# without error (_011741_ low) of the low page (_011498_ low), added to the base's bit (_011866_)
gate read_status2 NOR2x1 g29 A=_011641_ B=irq_status_qn
gate read_enable2_n OR2x2 g29 A=_011559_ B=irq_enable_qn
gate read_enable2 NOR2x1 g29 A=net2307 B=read_enable2_n
gate read_good NOR2x1 g29 A=_011741_ B=_011498_
gate read_irq2_n AOI22x1 g29 A1=read_good A2=read_status2 B1=read_good B2=read_enable2
gate read_base2_n INVx1 g29 A=_011866_
gate read_data2 NAND2x1 g29 A=read_base2_n B=read_irq2_n
rewire u_cfg_axi.cfg_rdata[2]$_DFFE_PP_/D read_data2
