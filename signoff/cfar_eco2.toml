include = ["signoff/cfar_eco2.limits.toml", "signoff/cfar.power.toml"]
design = "designs/cfar_eco2.json"

# The early frozen and goals run points the layout at the database with only the revision move (-D layout=...).
[vars]
layout = "build/cfar_eco2"

[files]
synth = "build/cfar_eco2/synth.v"
odb = "$layout/handoff.odb"
gds = "$layout/final.gds"

[frozen]
start = "build/cfar_eco1/handoff.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 is a metal-only ECO on the release 1.2 hand-off database: spare cells and a revision tie take the change, so every cell and fill cell stays where it is. Its new wiring and the nets it routes again lie on M1 to M4 and their vias, so V4 and above keep the masks of release 1.2; the block's own wiring ends on M7 and nothing of it is on M8 or M9"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded only. The count leaves out cells with no connected pin, so the revision move of bit 0, which gives its
# TIEHI a first connection and leaves its TIELO open, may read as one cell added and one removed.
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
reason = "asynchronous reset pins. Each clears the two flops of its own domain's reset synchronizer (core_reset_sync, bus_reset_sync) and of the other domain's view of it (bus_core_reset_sync, core_bus_reset_sync) through their asynchronous resets. The views then assert with the pin in logic of the domain that keeps running, on paths not timed against its clock. bus_core_reset reaches the hclk map-done and frame-error capture terms and their sinks, the CTRL write's wait and take terms, hreadyout and the synchronous clears of the hclk handshake registers. core_bus_reset reaches the clk_core command capture term and the synchronous clears of the clk_core handshake registers. Release 1.4 mends this"

[[allow]]
what = "constant_output"
names = ["hresp", "m_axis_tdata[4]", "m_axis_tdata[5]"]
reason = "the subordinate never gives an ERROR response; the column of mask bit 0 is 4k, so its two low bits are always 0"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every register is a word and every access is taken as a word access, and IDLE and BUSY are told from NONSEQ and SEQ by htrans[1] alone"
