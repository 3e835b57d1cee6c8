# used spare, group, cell, patch cell, kind (register or gate), register of the patched netlist or output net
# written by eco/spare_patch.py from patch.txt
spare_g27_sdfh_1 g27 SDFHx1_ASAP7_75t_L irq_status register u_cfg_regs.irq_status[2]$_DFF_P_
spare_g27_sdfh_0 g27 SDFHx1_ASAP7_75t_L irq_enable register u_cfg_regs.irq_enable[2]$_DFFE_PP_
spare_g14_nand2_2 g14 NAND2x1_ASAP7_75t_L count_set01 gate eco_clamp_irq_count_set01
spare_g14_nand2_1 g14 NAND2x1_ASAP7_75t_L count_set23 gate eco_clamp_irq_count_set23
spare_g14_nor2_0 g14 NOR2x1_ASAP7_75t_L count_clear03 gate eco_clamp_irq_count_clear03
spare_g14_and2 g14 AND2x2_ASAP7_75t_L count_clear45 gate eco_clamp_irq_count_clear45
spare_g14_aoi22_1 g14 AOI22x1_ASAP7_75t_L clamp_hit_event gate eco_clamp_irq_clamp_hit_event
spare_g27_aoi22_0 g27 AOI22x1_ASAP7_75t_L write_data2_n gate eco_clamp_irq_write_data2_n
spare_g27_inv_0 g27 INVx1_ASAP7_75t_L write_data2 gate eco_clamp_irq_write_data2
spare_g27_inv_1 g27 INVx1_ASAP7_75t_L irq_status_q gate eco_clamp_irq_irq_status_q
spare_g27_nand2_2 g27 NAND2x1_ASAP7_75t_L irq_status_keep gate eco_clamp_irq_irq_status_keep
spare_g27_aoi22_1 g27 AOI22x1_ASAP7_75t_L irq_status_z gate eco_clamp_irq_irq_status_z
spare_g27_nor2_0 g27 NOR2x1_ASAP7_75t_L irq_status_d gate eco_clamp_irq_irq_status_d
spare_g27_nor2_1 g27 NOR2x1_ASAP7_75t_L irq_enable_write gate eco_clamp_irq_irq_enable_write
spare_g27_nand2_1 g27 NAND2x1_ASAP7_75t_L irq_enable_new_n gate eco_clamp_irq_irq_enable_new_n
spare_g27_or2 g27 OR2x2_ASAP7_75t_L irq_enable_old_n gate eco_clamp_irq_irq_enable_old_n
spare_g27_nand2_0 g27 NAND2x1_ASAP7_75t_L irq_enable_d gate eco_clamp_irq_irq_enable_d
spare_g27_and2 g27 AND2x2_ASAP7_75t_L irq_source2 gate eco_clamp_irq_irq_source2
spare_g23_or2 g23 OR2x2_ASAP7_75t_L irq_d gate eco_clamp_irq_irq_d
spare_g29_nor2_0 g29 NOR2x1_ASAP7_75t_L read_status2 gate eco_clamp_irq_read_status2
spare_g29_or2 g29 OR2x2_ASAP7_75t_L read_enable2_n gate eco_clamp_irq_read_enable2_n
spare_g29_nor2_2 g29 NOR2x1_ASAP7_75t_L read_enable2 gate eco_clamp_irq_read_enable2
spare_g29_nor2_1 g29 NOR2x1_ASAP7_75t_L read_good gate eco_clamp_irq_read_good
spare_g29_aoi22_1 g29 AOI22x1_ASAP7_75t_L read_irq2_n gate eco_clamp_irq_read_irq2_n
spare_g29_inv_0 g29 INVx1_ASAP7_75t_L read_base2_n gate eco_clamp_irq_read_base2_n
spare_g29_nand2_2 g29 NAND2x1_ASAP7_75t_L read_data2 gate eco_clamp_irq_read_data2
