# Woolerwater-CFAR

Woolerwater-CFAR is the two-dimensional cell-averaging CFAR detector of a 4D imaging radar processor.
Power cells arrive four per beat on AXI4-Stream, one 1024-bin range row after another. The block builds
the summed-area table of the map as it arrives, keeps its ten most recent rows in ten fakeram_256x128
SRAMs, takes every window sum from table corners and sends a 4-bit hit mask per beat, 14 cycles after
the beat that completes its windows. It is hardened as one flat ASAP7 block, top module `cfar`, for
1.0 GHz at SS (0.63 V, 100 C), inside an L-shaped outline.

![Routed cfar: SRAM row in the west arm, flops coloured by unit](runs/routed.png)

The picture is the routed database of the third route (runs/third_route.rst), drawn by flow/picture.py.

## Status

The design is not signed off. The whole flow now runs from a clean checkout to a routed, filled GDS,
and `make signoff` has run once on it, from a fresh clone of commit 135b7fa whose stages were all up to
date by content (runs/signoff_run.rst). The verdict was SIGNOFF OPEN: 25 checks passed, and two are open
on their signoff/pending rows. Shift-mode removal of a reset synchronizer misses by 4.4 to 8.8 ps, and six
flops of the head register see 108.7 ps of clock-pin slew at TT (limit 60 ps). The layout figures below
come from that run, on the layout of commit 27aff07 (RTL of commit 32dae35).

Commit 27aff07 reaches setup with useful skew on the s_axis input paths. Commit 7d5ebe4 changes the RTL
and the placement constraints so that those paths meet timing without it (runs/input_path.rst): after
repair on global routes it has +5.3 ps of setup where 27aff07 had -36.6 ps, and +8.9 ps after detailed
routing, before the ECO, where 27aff07 had -15.4 ps. Commits a3bca70 and e517b76 fix the two open misses
in the flow. None of these has been through the ECO and a sign-off run yet.

| target | limit | measured | from |
|---|---|---|---|
| clock clk_core, setup at SS with OCV, extracted | 1.0 ns, no negative slack | +10.7 ps (func); shift +1.05 ns | runs/signoff_run.rst |
| hold at every corner | no negative slack | func +2.1 ps (FF); shift-mode removal -4.4 ps (SS), -8.8 ps (FF) | runs/signoff_run.rst |
| s_axis input and output delay | 380 ps | inputs setup +13.8 ps at SS, hold +54.3 ps at SS and +4.5 ps at FF. s_axis_tready +175.3, +302.4 and +168.2 ps | make port-slack, third route |
| m_axis output delay | 520 ps | setup +99.3 ps at SS, hold +113.5 ps at SS and +61.3 ps at FF | make port-slack, third route |
| AHB-Lite input and output delay | 1.8 ns | inputs setup +1.77 ns, hold +34.4 and +7.9 ps. Outputs +1.59 ns, +119.9 and +55.9 ps | make port-slack, third route |
| port registers against the mean clock arrival | 50 ps (5% of the period) | +41.7 ps at SS (flow's extraction); sign-off item passes | runs/third_route.rst |
| clock-pin slew at TT | 60 ps | 108.7 ps on 6 of 10,371 pins | runs/signoff_run.rst |
| latency, one fixed value | at most 14 cycles | 14 on every mask beat of all 12 bench runs | bench |
| mutants and coverage | 26 of 30, 14 of 20; 90% | pass; 100% of lines and branches | runs/mutants.rst, sign-off |
| cycles per 512-row map | at most 138,888 | 131,092 | bench, test=workload |
| fanout of datapath flops | at most 24 sinks | none over 24 on the hand-off database | runs/signoff_run.rst |
| SLVT share | at most 35% of cells | 6.8% of 52,215 routed cells | runs/signoff_run.rst |
| static IR drop, fed where the chip's M8 straps cross the M7 pins | 2% per rail | 0.89% VDD, 1.09% VSS | runs/signoff_run.rst |
| power at 1 GHz on the bench workload | (reported) | 106.4 mW, 4 mW per SRAM added | runs/signoff_run.rst |
| size | about 50,000 placed cells | 52,215 cells and 6,237 taps after routing; 44,071 after synthesis | runs/third_route.rst |
| outline | L, W = 2H, notch 0.4W x 0.5H | 330.48 x 165.24 um now, 54.6% of the L core after routing | runs/signoff_run.rst |

Open items stand in signoff/pending with their figures.

### Outline for RTL freeze

After routing, 8,483.5 um2 of cells, 181.9 um2 of taps and 14,044.8 um2 of macros fill 54.6% of the L
core of the present outline. At 52% of the L core, with the floorplan's 2.16 um margin and heights on
the 1.08 um grid, the outline is H = 169.56 um and W = 339.12 um, a bounding box of 57,501 um2 and an L
of 46,001 um2. The west arm is then 203.47 um long, which holds the 192.2 um macro row with its five
5 um channels; the south arm is 84.78 um high; and the 68 s_axis pins (13.1 um) fit on the notch edge,
the 26 m_axis pins on the south edge and the AHB and scan pins on the west edge, as now. These figures
come from the third route; the floorplan stage computes the outline from the synthesized netlist, and
that netlist becomes the routed area given here only after the tree, repair and the ECO.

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
- `tests/floorplan/check_floorplan.py` (utilization on the L, the notch kept empty, pin sides, macro
  orientation, scan chains, routing layers)
- the reference model's self-test and the four-state reset simulation (tests/reset_x)

It took 12 minutes on 6 cores from a clean checkout of commit fb0bd0f.

## Sign-off

`make signoff` builds every stage that is out of date, from synthesis through routing with its ECO,
the hand-off database, the GDS and the hand-off views in build/cfar/views (LEF, Liberty at SS and FF,
netlist, SPEF, and a plain SDC for each mode), then runs `signoff run signoff/cfar.toml` and our own
checks: fanout on the cloned and hand-off databases, the scan shift simulation through all nine chains,
SLVT share and utilization of the L, the stage slack table, the four-state reset simulation, and the
readback of the plain SDC against sign-off's worst slack (runs/views.rst). The target fails if the command or any
own check fails. Stages rerun when the content of their inputs changes. From a clean checkout with an
empty cache the whole chain takes about three hours on 8 cores, most of it in routing.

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
