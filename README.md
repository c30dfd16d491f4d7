# Woolerwater-CFAR

Woolerwater-CFAR is the two-dimensional cell-averaging CFAR detector of a 4D imaging radar processor.
Power cells arrive four per beat on AXI4-Stream, one 1024-bin range row after another. The block builds
the summed-area table of the map as it arrives, keeps its ten most recent rows in ten fakeram_256x128
SRAMs, takes every window sum from table corners and sends a 4-bit hit mask per beat, 14 cycles after
the beat that completes its windows. It is hardened as one flat ASAP7 block, top module `cfar`, for
1.0 GHz at SS (0.63 V, 100 C), inside an L-shaped outline.

![Routed cfar: SRAM row in the west arm, flops coloured by unit](runs/routed.png)

The picture is the routed hand-off database of the route at the frozen outline (runs/frozen_route.rst),
drawn by flow/picture.py.

## Status

The layout at the frozen outline passes sign-off: `make signoff` gave SIGNOFF PASS (27 checks passed,
the rest not applicable) and every own check passed (runs/frozen_route.rst). Its stages were built from
an empty build folder in a clean checkout of commit 1200c7e, and the passing sign-off run was made at
commit eb5c704 in the same folder, which differs from 1200c7e only in files that no stage before the
views reads (bench, specification, pending rows, IR feed points, view scripts and documents). The first
sign-off run at 1200c7e had failed only on the two pending rows that nothing failed under any more and
on the control mutant draw of the older bench, and our metrics script had still judged the
floorplan against 52 +- 2%. A single `make signoff` from a clean checkout with an
empty build folder at one commit has not given the verdict yet, so the design is not yet signed off
in that sense, and that run is the release run still to come. The figures below come from this layout
and the run at eb5c704. The RTL is frozen at the RTL of 1200c7e, whose one change since the freeze candidate
holds the reset synchronizers' own reset inactive under scan_mode (reason: the pending row of the
shift-mode removal miss).

| target | limit | measured | from |
|---|---|---|---|
| clock clk_core, setup at SS with OCV, extracted | 1.0 ns, no negative slack | +13.6 ps (func); shift +5.03 ns | sign-off, runs/frozen_route.rst |
| hold at every corner, both modes | no negative slack | +4.3 ps at FF, +15.3 ps at SS, +10.1 ps at TT, in func and shift | sign-off |
| recovery and removal | no negative slack | recovery +906 ps at SS; no removal arc in shift mode | sign-off |
| s_axis inputs | 380 ps budget | setup +60.4 ps at SS; hold +59.2 ps at SS, +9.5 ps at FF | make port-slack |
| s_axis_tready | 380 ps budget | setup +116.9 ps at SS; hold +293.7 ps at SS, +153.9 ps at FF | make port-slack |
| m_axis outputs | 520 ps budget | setup +72.1 ps at SS; hold +97.2 ps at SS, +51.8 ps at FF | make port-slack |
| AHB-Lite inputs | 1.8 ns budget | setup +1.77 ns at SS; hold +34.7 ps at SS, +7.8 ps at FF | make port-slack |
| AHB-Lite outputs | 1.8 ns budget | setup +1.62 ns at SS; hold +116.8 ps at SS, +55.6 ps at FF | make port-slack |
| port registers against the mean clock arrival | 50 ps (5% of the period) | 36.7 ps at SS, 0 of 226 registers over | sign-off |
| clock-pin slew at TT | 60 ps | 39.2 ps, 0 of 10,370 pins over | sign-off |
| latency, one fixed value | at most 14 cycles | 14 on every mask beat, spread 0 | sign-off bench |
| mutants and coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 14 of 20; 100% of lines and branches | sign-off, runs/mutants.rst |
| cycles per 512-row map | at most 138,888 | 131,092 | sign-off bench, test=workload |
| fanout of datapath flops | at most 24 sinks | none over 24 after cloning (159 flops, 506 copies) and on the hand-off database | make check-fanout |
| SLVT share | at most 35% of cells | 6.2% of 52,869 routed cells | make metrics |
| static IR drop, fed where the chip's M8 straps cross the M7 pins | 2% per rail | 0.81% VDD, 0.96% VSS | sign-off |
| power at 1 GHz on the bench workload | (reported) | 106.9 mW at TT, SRAMs estimated | sign-off |
| size | about 50,000 placed cells | 52,869 cells and 6,237 taps after routing; 44,075 after synthesis | make metrics, sign-off |
| outline | L, W = 2H, notch 0.4W x 0.5H; die 57,500 to 57,502 um2 | 339.12 x 169.56 um, 57,501 um2; 52.0% of the L core after routing | sign-off goals, make metrics |

Hold at FF is 0.7 ps short of the +5 ps that we aim at for the chip's flat timing. This is an aim, not a
limit. The port figures are func mode, where sign-off lists the output groups and our own session, on
the same SDC and SPEF, gives the input groups (tests/ports/port_slack.tcl). Figures that rest on the
SRAM's typical-only view are estimates. signoff/pending holds the one open item, `full_scan`: the
eight reset synchronizer flops are kept off the scan chains, with the reason and its cost.

### Outline

The outline is frozen at H = 169.56 um and W = 339.12 um, a bounding box of 57,501 um2 and an L of
46,001 um2. It was sized from the third route's routed area at 52% of the L core with the floorplan's
2.16 um margin and heights on the 1.08 um grid. flow/floorplan.tcl builds it from these fixed numbers,
and the floorplan check in CI holds it. At the floorplan the netlist fills 49.2% of the L core, and
after routing 52.0%.

## Tools

The project needs the installed sign-off command `signoff`, which judges the build against the locked
limits in signoff/cfar.limits.toml (configuration signoff/cfar.toml). It also needs OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog and Python 3 with NumPy. The installed OpenROAD, ORFS and Yosys are used as they are.

## Test

The test command is:

    make ci

`.ci/run` installs the Debian packages that the checks use when they are missing, checks that the
tools are installed, and calls it. `make ci` runs:

- `signoff run signoff/cfar.toml --only lock,design,bench,mutants,coverage`
- `make place`, the flow through synthesis, floorplan, scan swap, global placement, scan stitch and
  detailed placement, then `flow/check_placed.tcl` (no unconstrained endpoint, no SDC name that matches
  nothing, legal macros, every supply pin connected)
- `signoff run signoff/cfar.toml --early build/cfar/placed.odb`
- `tests/floorplan/check_floorplan.py` (the frozen outline, utilization on the L, the notch kept empty,
  pin sides, macro orientation, scan chains, routing layers)
- the reference model's self-test and the four-state reset simulation (tests/reset_x)

It took 11 minutes on 7 cores from a clean checkout of commit 48c0844.

## Sign-off

`make signoff` builds every stage that is out of date, from synthesis through routing with its ECO,
the hand-off database, the GDS and the hand-off views in build/cfar/views (LEF, Liberty at SS and FF,
netlist, SPEF, and a plain SDC for each mode), then runs `signoff run signoff/cfar.toml` and our own
checks: fanout on the cloned and hand-off databases, the scan shift simulation through all nine chains,
SLVT share and utilization of the L, the stage slack table, the four-state reset simulation, and the
readback of the plain SDC against sign-off's worst slack (runs/views.rst). The target fails if the command or any
own check fails. Stages rerun when the content of their inputs changes. From a clean checkout with an
empty build folder the whole chain took 3 hours on cores 0 to 7 for runs/frozen_route.rst, 131 minutes of it in
routing.

## Layout of the tree

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file; sim/ holds the SRAM simulation model |
| tb/, tests/ | testbench, generated model vectors, reset and floorplan checks, clock, port and pin reports |
| model/ | Python reference model with its self-test |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS synthesis settings and our own OpenROAD stages |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and the layout picture |
| signoff/ | sign-off configuration, locked limits and open items |

The block is a single flat level, so flat timing across a hierarchy does not apply.
