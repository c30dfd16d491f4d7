include = ["signoff/cfar_eco3.limits.toml", "signoff/cfar.power.toml"]
design = "designs/cfar_eco3.json"

# The early frozen and goals run points the layout at the database with only the revision move (-D layout=...).
[vars]
layout = "build/cfar_eco3"

[files]
synth = "build/cfar_eco3/synth.v"
odb = "$layout/handoff.odb"
gds = "$layout/final.gds"

[frozen]
start = "build/cfar_eco2/handoff.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.4 is a metal-only ECO on the release 1.3 hand-off database: existing pins of the reset views' flops, of the command crossing's gates and of three spare cells are joined to other nets, and three revision bits move to their other tie cell, so every cell and fill cell stays where it is. The rewired nets, the branches and the wires that go with the five opened gate outputs lie on M1 to M6 and their vias, so V6 and above keep the masks of release 1.3"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded only. The count leaves out cells with no connected pin, so a revision move, which gives one tie cell its
# first connection and leaves the other open, may read as a cell added and a cell removed.
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/cfar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfar_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_regs.command_request", "ahb_regs.done_acknowledge", "ahb_regs.error_acknowledge", "core_control.armed", "core_control.command_acknowledge", "core_control.command_pending", "core_control.done_request", "core_control.error_request"]
reason = "four-phase request and acknowledge of the command and event handshakes, and the ARMED and PENDING levels, each through a two-flop cfar_sync"

[[crossing]]
scheme = "qualified"
from = ["ahb_regs.command_start", "ahb_regs.command_outer_rows", "ahb_regs.command_guard_rows", "ahb_regs.command_outer_bins", "ahb_regs.command_guard_bins", "ahb_regs.command_scale", "ahb_regs.command_map_rows"]
reason = "command type and settings are held while the command request is high and captured in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_control.done_hit_count"]
reason = "the map hit count is held beside the map-done request and captured in hclk only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins. Each clears the two flops of its own domain's reset synchronizer (core_reset_sync, bus_reset_sync) through their asynchronous resets and enters the two-flop synchronizer of the other domain's view of it (bus_core_reset_sync in hclk, core_bus_reset_sync in clk_core) at the D pin of the first stage. With scan_mode held at 0 the pins reach nothing else, and both views assert and release at edges of their own clock"

[[allow]]
what = "constant_output"
names = ["hresp", "m_axis_tdata[4]", "m_axis_tdata[5]"]
reason = "the subordinate never gives an ERROR response; the column of mask bit 0 is 4k, so its two low bits are always 0"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every register is a word and every access is taken as a word access, and IDLE and BUSY are told from NONSEQ and SEQ by htrans[1] alone"
