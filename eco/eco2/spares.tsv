# Netlist patch of release 1.3 on the release 1.2 hand-off database: instance, pin and the net the pin joins
# ("-" leaves it open). Nets that do not exist yet are created. Every cell is a spare of group spare_16 or a revision
# tie. The overrun register has only QN, so its next state and read term take QN inverted.
#   set  = done_capture & map_done & !(status_write & hwdata[2]) = NOR(_30550_, _30551_)
#   next = !reset & (set | done_overrun & !(status_write & hwdata[5]))
#   hrdata[5] = base | read_phase & data_select[1] & done_overrun
instance	pin	net
ahb_regs.revision.pair\[0\].tie_high	H	eco2_ahb_regs_revision_pair_0__high
eco1_cell_54403	A1	eco2_ahb_regs_revision_pair_0__high
ahb_regs.revision.pair\[0\].tie_low	L	-
spare_16_flop_0	CLK	clknet_2_0__leaf_hclk_regs
spare_16_flop_0	SE	net174
spare_16_flop_0	SI	_01319_
spare_16_flop_0	QN	eco2_done_overrun_n
hold11328	A	eco2_done_overrun_n
spare_16_flop_0	D	eco2_done_overrun_next
spare_16_nor2_0	A	_30550_
spare_16_nor2_0	B	_30551_
spare_16_nor2_0	Y	eco2_done_overrun_set
spare_16_nand2_0	A	_30543_
spare_16_nand2_0	B	net42
spare_16_nand2_0	Y	eco2_done_overrun_clear_n
spare_16_inv_0	A	eco2_done_overrun_n
spare_16_inv_0	Y	eco2_done_overrun
spare_16_aoi21_0	A1	eco2_done_overrun
spare_16_aoi21_0	A2	eco2_done_overrun_clear_n
spare_16_aoi21_0	B	eco2_done_overrun_set
spare_16_aoi21_0	Y	eco2_done_overrun_keep_n
spare_16_nor2_1	A	net5816
spare_16_nor2_1	B	eco2_done_overrun_keep_n
spare_16_nor2_1	Y	eco2_done_overrun_next
spare_16_inv_1	A	eco1_hrdata_5_
spare_16_inv_1	Y	eco2_hrdata_5_base_n
spare_16_oai21_0	A1	_22766_
spare_16_oai21_0	A2	eco2_done_overrun_n
spare_16_oai21_0	B	eco2_hrdata_5_base_n
spare_16_oai21_0	Y	eco2_hrdata_5_
output143	A	eco2_hrdata_5_
