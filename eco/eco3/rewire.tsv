# Netlist patch of release 1.4 on the release 1.3 hand-off database: instance, pin and the net the pin joins ("-"
# leaves it open, "=PIN" takes the net of another pin of the same cell). No cell is added, removed or moved.
#   views: the first flop takes its pin (ORed with scan_mode) at D, and both flops' resets go to a tie
#   held set: the clock gate is enabled by start_take alone, which leaves its OR with the bus reset unloaded, and
#   each bit's next-state gate (NOR2, NAND2 or AND2 of the field and the bus reset) takes the field on both
#   inputs. The five gates on the reset net net5815 are left in place with open outputs instead, because that
#   net would then be routed again whole and one of them (_63569_) lies under a clock trunk's double-spacing
#   rule, where no new wire reaches its pins. Their flops take the field directly (outer_bins 1 and 2) or from
#   a spare whose other input stays tied high: outer_bins[0] from spare_17_nand2_0 on window[16]'s QN, whose
#   inverter lies under that rule too, outer_bins[4] from spare_16_nand2_1 on window[20]'s QN and guard_bins[1]
#   from spare_16_xor2_0 on window[25]'s QN.
#   command type: next state start_take | command_start & !stop_take, with the OA21's reset input on a tie
#   revision 1.4: bits 0 and 1 move from their TIEHI to their TIELO, bit 2 from its TIELO to its TIEHI
instance	pin	net
core_bus_reset_sync.stage_first$_DFF_PN0_	D	bus_reset_sync.sync_reset_n
core_bus_reset_sync.stage_first$_DFF_PN0_	RESETN	net195
core_bus_reset_sync.stage_second$_DFF_PN0_	RESETN	net197
bus_core_reset_sync.stage_first$_DFF_PN0_	D	bus_core_reset_sync.sync_reset_n
bus_core_reset_sync.stage_first$_DFF_PN0_	RESETN	net189
bus_core_reset_sync.stage_second$_DFF_PN0_	RESETN	net191
ahb_regs.held_gate.gate	ENA	_30556_
_63839_	Y	-
_63575_	B	net196
_52081_	B	=A
_52076_	B	=A
_52075_	B	=A
_63568_	B	=A
_52092_	B	=A
_52091_	B	=A
_63570_	B	=A
_52057_	B	=A
_52056_	B	=A
_52055_	B	=A
_52054_	B	=A
_52053_	B	=A
_52052_	B	=A
_52051_	B	=A
_52050_	B	=A
_52049_	B	=A
_63566_	B	=A
_52082_	B	=A
_52094_	B	=A
_52093_	B	=A
_63571_	B	=A
_52074_	B	=A
_52073_	B	=A
_52072_	B	=A
_52071_	B	=A
_52069_	B	=A
_52068_	B	=A
_52067_	B	=A
_52066_	B	=A
_52065_	B	=A
_52064_	B	=A
_52063_	B	=A
_52062_	B	=A
_52061_	B	=A
_52060_	B	=A
_52058_	B	=A
_63567_	B	=A
spare_17_nand2_0	A	_00028_
spare_17_nand2_0	Y	eco3_command_outer_bins_0_
ahb_regs.command_outer_bins\[0\]$_SDFF_PP0_	D	eco3_command_outer_bins_0_
_52089_	Y	-
ahb_regs.command_outer_bins\[1\]$_SDFF_PP0_	D	_20443_
_52087_	Y	-
ahb_regs.command_outer_bins\[2\]$_SDFF_PP0_	D	_20441_
_52085_	Y	-
spare_16_nand2_1	A	_00031_
spare_16_nand2_1	Y	eco3_command_outer_bins_4_
ahb_regs.command_outer_bins\[4\]$_SDFF_PP0_	D	eco3_command_outer_bins_4_
_63569_	Y	-
spare_16_xor2_0	A	_01530_
spare_16_xor2_0	B	spare_16_high
spare_16_xor2_0	Y	eco3_command_guard_bins_1_
ahb_regs.command_guard_bins\[1\]$_SDFF_PP1_	D	eco3_command_guard_bins_1_
_52080_	Y	-
ahb_regs.revision.pair\[0\].tie_low	L	eco3_ahb_regs_revision_pair_0__low
eco1_cell_54403	A1	eco3_ahb_regs_revision_pair_0__low
ahb_regs.revision.pair\[0\].tie_high	H	-
ahb_regs.revision.pair\[1\].tie_low	L	eco3_ahb_regs_revision_pair_1__low
eco1_cell_54402	A1	eco3_ahb_regs_revision_pair_1__low
ahb_regs.revision.pair\[1\].tie_high	H	-
ahb_regs.revision.pair\[2\].tie_high	H	eco3_ahb_regs_revision_pair_2__high
eco1_cell_54401	A1	eco3_ahb_regs_revision_pair_2__high
ahb_regs.revision.pair\[2\].tie_low	L	-
