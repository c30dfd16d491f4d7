# Netlist patch of release 1.4 on the release 1.3 hand-off database: instance, pin and the net the pin joins ("-"
# leaves it open, "=PIN" takes the net of another pin of the same cell). No cell is added, removed or moved.
#   views: the first flop takes its pin (ORed with scan_mode) at D, and both flops' resets go to a tie
#   held set: the clock gate is enabled by start_take alone, which leaves its OR with the bus reset unloaded, and
#   each bit's next-state gate (NOR2, NAND2 or AND2 of the field and the bus reset) takes the field on both
#   inputs, in the order command_guard_bins, guard_rows, map_rows, outer_bins, outer_rows, scale
#   command type: next state start_take | command_start & !stop_take, with the OA21's reset input on a tie
instance	pin	net
core_bus_reset_sync.stage_first$_DFF_PN0_	D	bus_reset_sync.sync_reset_n
core_bus_reset_sync.stage_first$_DFF_PN0_	RESETN	net195
core_bus_reset_sync.stage_second$_DFF_PN0_	RESETN	net197
bus_core_reset_sync.stage_first$_DFF_PN0_	D	bus_core_reset_sync.sync_reset_n
bus_core_reset_sync.stage_first$_DFF_PN0_	RESETN	net189
bus_core_reset_sync.stage_second$_DFF_PN0_	RESETN	net191
ahb_regs.held_gate.gate	ENA	_30556_
_63575_	B	net196
_52081_	B	=A
_52080_	B	=A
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
_52089_	B	=A
_52087_	B	=A
_52085_	B	=A
_52082_	B	=A
_63569_	B	=A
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
