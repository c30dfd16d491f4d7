# Woolerwater-CFAR

Woolerwater-CFAR is the two-dimensional cell-averaging CFAR detector of a 4D imaging radar processor.
Power cells arrive four per beat on AXI4-Stream, one 1024-bin range row after another. The block builds
the summed-area table of the map as it arrives, keeps its ten most recent rows in ten fakeram_256x128
SRAMs, takes every window sum from table corners and sends a 4-bit hit mask per beat, 14 cycles after
the beat that completes its windows. It is hardened as one flat ASAP7 block, top module `cfar`, for
1.0 GHz at SS (0.63 V, 100 C), inside an L-shaped outline.

![Routed cfar, release 1.4: SRAM row in the west arm, flops coloured by unit, spare groups framed in green, the used groups spare_16 and spare_17 marked](runs/eco3.png)

The picture is the routed hand-off database of release 1.4 (configuration `cfar_eco3`), drawn by
flow/picture.py; drawn again from the database of the release 1.4 run (the build of commit fadcfd8) it
equals the committed file byte for byte. runs/eco2.png is the same view of release 1.3, runs/eco1.png
of release 1.2 and runs/routed.png of release 1.1.

## Status

Release 1.4 (configuration `cfar_eco3`, below) is not signed off. One `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit fadcfd8 with an empty build folder built all four
configurations and gave SIGNOFF PASS on `cfar`, `cfar_eco1` and `cfar_eco2` (28, 29 and 29 passed) and
SIGNOFF OPEN on `cfar_eco3` (28 passed, equiv open), with every own check passing on each and
runs/signoff.csv unchanged (*Release 1.4 run*, runs/release_1_4.rst). The equiv item is a fault of the
command and stays in signoff/pending as a 'tool:' row: it calls one register's next state undecided
while the miter that it leaves holds only constant-0 outputs. `make CONFIG=cfar_eco3 equiv-point`, a
proof of that register's next state in both netlists, stands in for it and passed in the run. `signoff
run --release` on `cfar_eco3` failed on that item alone (29 passed). Each configuration's hand-off
database equals that of the development build. The figures below are release 1.3's. Release 1.4 has
the same worst slacks, and three port groups moved by at most 0.9 ps (runs/eco3.rst). Commits after fadcfd8 change only records and documents.

Release 1.3 is signed off. One `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit
89a789c with an empty build folder built release 1.1 from the RTL (configuration `cfar`), the release
1.2 ECO on its database (`cfar_eco1`) and the release 1.3 ECO on that (`cfar_eco2`), and gave SIGNOFF
PASS on all three (28, 29 and 29 checks passed, the rest not applicable), with every own check passing
on each, and left runs/signoff.csv unchanged. `signoff run --release` on the same build then gave
SIGNOFF PASS on `cfar` (29 passed), `cfar_eco1` (30 passed) and `cfar_eco2` (30 passed). The run is
recorded in *Release 1.3 run* (runs/release_1_3.rst). The commits
after 89a789c up to a4024f1 change only records and documents, and the later ones are release 1.4 work;
`make signoff` at those commits also runs the release 1.4 stages and their sign-off.

One item stays open in signoff/pending. The eight reset synchronizer flops are kept off the scan
chains (`full_scan`), because no ASAP7 scan flop has an asynchronous reset, and the faults on them and
their reset gates are not testable by scan. Since release 1.2 the flops of the spare groups are off
the chains too, with their clocks and inputs tied low until a metal-only ECO uses them: 36 in 1.2,
and 35 in 1.3, whose DONE_OVERRUN register is a spare flop on chain 8.

Hold at FF is +6.5 ps, over the +6 ps margin that release 1.1 set for the chip's flat timing. Timed
flat under a generated top (`make flat-timing`, runs/flat_timing.rst), the block reads the same hold
inside as alone, within 0.01 ps, in both modes.

Every figure in the table comes from the release 1.3 run on `cfar_eco2`. Figures in brackets are
those of the same run on `cfar_eco1` (1.2) and `cfar` (1.1) where they differ; they equal those of the
release 1.2 and 1.1 runs. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS with OCV, extracted, func | no negative slack at 1.0 ns; at least +12 ps for the ECOs | +12.6 ps (1.1: +13.6) | sign-off |
| setup at SS, shift | no negative slack at 10 ns | +1.13 ns (1.1: +1.17), hresetn to hrdata[0] | sign-off |
| hold at FF, func and shift | no negative slack, +6 ps for the chip | +6.5 ps (1.1: +7.2) | sign-off |
| hold at SS and TT, func and shift | no negative slack, for the ECOs no lower than in 1.1 | +16.7 ps at SS, +10.8 ps at TT (1.1: +15.3, +10.1) | sign-off |
| FF hold on the two new scan hops of 1.3, into and out of DONE_OVERRUN, both modes | at least +6 ps | +21.7 ps into it (from map_done) and +24.9 ps out (to hit_count[4]); the 1.2 hops at data_select[6] +19.6 and +38.0 ps | make eco2-paths |
| paths into and out of DONE_OVERRUN | at least +12 ps setup at SS func, +6 ps hold at FF | setup at SS +1,842.5 ps into D and +1,924.3 ps from QN in func mode (+5,219.0 and +5,724.3 ps in shift); hold at FF +26.9 ps into D and +24.9 ps from QN in both modes | make eco2-paths |
| recovery at SS | no negative slack | +906 ps | sign-off |
| removal in shift mode | no negative slack | no removal arc | sign-off |
| s_axis inputs | 380 ps budget | setup +61.2 ps at SS, hold +58.0 ps at SS and +8.6 ps at FF | make port-slack |
| s_axis_tready | 380 ps budget | setup +116.1 ps at SS (1.2: +116.2), hold +294.7 ps at SS and +154.6 ps at FF | make port-slack |
| m_axis outputs | 520 ps budget | setup +71.1 ps at SS, hold +97.5 ps at SS and +51.8 ps at FF | make port-slack |
| AHB-Lite inputs | 1.8 ns budget | setup +1.76 ns at SS, hold +34.4 ps at SS (1.2: +35.0) and +8.3 ps at FF | make port-slack |
| AHB-Lite outputs | 1.8 ns budget | setup +1.565 ns at SS (1.2: +1.570, 1.1: +1.616), hold +116.9 ps at SS and +56.0 ps at FF (1.2: +55.9) | make port-slack |
| port registers against the mean clock arrival | 50 ps (5% of the period) | 36.9 ps at SS (1.1: 36.7), none of 226 registers over | sign-off |
| clock-pin slew at TT | 60 ps | 39.2 ps, none of 10,372 pins over | sign-off |
| 1.2 cells moved or resized; base layers, pins and outline of 1.2, and its layers V4 to M9 | none | cells_moved 0, cells_resized 0; frozen base_layers, pins, outline and the ten layers 0 changes | sign-off |
| cells added and removed, nets rerouted | reported | cells_added 1 and cells_removed 1 (the revision pair's two tie cells, whose connections changed; the database has the same cells), nets_rerouted 22: 9 new, 4 routed again, 8 branched, 1 removed; no untouched net rerouted (1.2: 301) | sign-off, runs/eco2.rst |
| tie cells with open outputs | 16 | 16 of 32 (revision bit 0 on its TIEHI, the TIELO open) | runs/eco2.rst |
| latency, one fixed value | at most 14 cycles | 14 on every mask beat, spread 0 | sign-off bench |
| mutants, on the patched copy | 26 of 30, control 14 of 20 | 26 of 30 (1.1: 28), control 15 of 20 | sign-off |
| coverage | 90% | 100% of lines and branches | sign-off |
| cycles per 512-row map | at most 138,888 | 131,092 | sign-off bench, test=workload |
| fanout of datapath flops | at most 24 sinks | 24 at most after cloning (159 flops, 506 copies) and on the hand-off database | make check-fanout |
| SLVT share | at most 35% of cells | 6.1% of 53,198 routed cells | make metrics |
| static IR drop, fed where the chip's M8 straps cross the M7 pins | 2% per rail | 0.81% VDD, 0.96% VSS | sign-off |
| power at 1 GHz on the bench workload | reported | 106.9 mW at TT | sign-off |
| size | about 50,000 placed cells | 53,198 cells after routing (1.1: 52,869), 8,574.4 um2 (1.1: 8,537.7); 44,229 after synthesis of the 1.3 copy (1.2: 43,820, 1.1: 44,075) | sign-off |
| outline | L, W = 2H, notch 0.4W x 0.5H, die 57,500 to 57,502 um2 | 339.12 x 169.56 um, 57,501 um2 | sign-off goals |
| utilization of the L core | 40 to 52% at the floorplan, 52 +/- 2% routed | 49.2% at the floorplan, 52.0% routed | make metrics |

The port groups are timed in func mode. Sign-off gives the output groups, and a separate OpenSTA
session on the same SDC and SPEF gives the input groups (tests/ports/port_slack.tcl), because sign-off
lists an input port only where it starts an endpoint's worst path.

## Release 1.4

Release 1.4 mends how each domain sees the other's reset, by a metal-only ECO on the release 1.3
database, and reads IDENT 0xCFA0_0104. In releases 1.1 to 1.3, hclk's view of rst_core_n and clk_core's
view of hresetn asserted with the pin, through their flops' asynchronous clear, into logic of the domain
that keeps running. A pin that fell just before an edge of the other clock could then deliver half a
map done (MAP_DONE, HIT_COUNT and DONE_OVERRUN disagreeing), capture a command with a mix of old and new
settings, or move `hreadyout` between hclk edges. The ECO is its own configuration, `cfar_eco3`
(signoff/cfar_eco3.toml with the locked limits of `cfar`, and `[frozen]` on the 1.3 hand-off database).
What changed:

- The views are plain two-flop synchronizers of the other pin, so they assert and release at edges of
  their own clock (specification, *Resets*). The command type and the held set are neither cleared nor
  selected by the bus reset, because the core can still capture them in the first clk_core edges after
  hresetn falls. The RTL, bench and reset simulation changes are patches in eco/eco3, which `make
  eco3-sources` applies after those of eco/eco1 and eco/eco2 to a copy under build/cfar_eco3/src.
- `make CONFIG=cfar_eco3 eco3` applies the netlist patch eco/eco3/rewire.tsv to the 1.3 hand-off
  database: each view's first flop takes the pin at D, both flops' resets go to their own tie cells,
  the held set's clock gate takes start_take alone, 37 of its 42 next-state gates take their field on
  both inputs while the other five bits take theirs directly or from three spare cells, the command
  type's gate takes a tie, and three revision bits move to their other tie cell. No cell is added, removed, moved or resized. The changed nets are routed by the held-net
  method of release 1.3 (flow/metal_eco.tcl, shared by both metal ECOs). After each merge,
  flow/metal_eco_check.tcl runs `drt::check_drc` over the changed nets, and a marker on them becomes a
  keep-out for another held route (up to four rounds).
- The reset race simulation (tests/reset_race, `make reset-race`, in CI) models a pin that falls inside
  the setup window of the other clock's edge: flops, latches and clock gates whose input changed inside
  a 40 ps window before the edge resolve at random, and so does the bench's AHB master when it samples
  HREADY. It fails on the 1.3 sources in three of its four cases and passes on the 1.4 sources.
- `make signoff` builds and signs off all four configurations in one schedule.

The development build (runs/eco3.rst, picture runs/eco3.png with the used groups `spare_16` and
`spare_17` marked) keeps every worst slack of release 1.3: setup at SS +12.6 ps in func mode, hold at
FF +6.5 ps in both modes, at SS +16.7 ps. The patch changes 72 pins on 70 nets with no cell added,
moved or resized; 15 nets were routed again and 46 kept their wiring with a branch, and no other net
moved. `make eco3-paths` times the rewired paths (the reset pins reach the views' first flops with
+866 ps to spare against their 1 ns maximum delay at SS). Every own check passed. Sign-off passed 26
checks and failed three: `[frozen]` layers (V4 to M6 changed, not only M1 to M4 as the configuration
first claimed; it now claims V6 to M9), routing (two corner-spacing violations on M2 that the held-net
route did not report) and equiv (one register undecided). The mutant draw is 26 of 30 (bar 26) after a
better bench run for the survivor that the new draw left (runs/mutants.rst).

Since 57957f9 the ECO stage finds those two corner-spacing markers itself and routes them again with
keep-outs (round 1 clean on the development build, slack unchanged, own checks passed), and
a full sign-off run on that database gives SIGNOFF OPEN with 29 checks passed and only equiv open. The equiv item stays open as a fault of the command ('tool:' in
signoff/pending): it calls that register undecided while the miter that it leaves holds only
constant-0 outputs, with signoff 1.6d too. `make CONFIG=cfar_eco3 equiv-point` (tests/equiv_point,
part of `make signoff`) stands in for it, a SAT proof of the register's next state in both netlists
beside a control that must differ; it passes on the development build and fails on the 1.3 netlist. A check of
the whole die with OpenROAD's own DRC engine gives 130 to 165 markers, a different set for each gcell
grid and none found on every grid; sign-off's routing check, which runs that engine over the whole die
on two grids, reads 0 violations. They are taken as artifacts of the engine's tiling (runs/eco3.rst,
*Markers that follow the check's grid*).

To build release 1.4, check out commit fadcfd8 (or a later one) and run `make signoff` with an empty
build folder. To build release 1.3, check out commit a4024f1.

## Release 1.3

Release 1.3 adds STATUS bit 5, DONE_OVERRUN, and reads IDENT 0xCFA0_0103, by a metal-only ECO on the
release 1.2 database. At 144 maps in a 20 ms slot a full map ends about every 131 us, and software that
polls MAP_DONE late lost a map's HIT_COUNT with no sign. DONE_OVERRUN is set when a map done finds
MAP_DONE still set and not cleared at the same edge (doc/interface.rst gives the rules and the handler
order it protects: read HIT_COUNT, then clear MAP_DONE). The ECO is its own configuration,
`cfar_eco2` (signoff/cfar_eco2.toml with the locked limits of `cfar`, and `[frozen]` on the 1.2
hand-off database keeping base layers, pins, outline and the layers V4 to M9). What changed:

- The RTL, bench, model, reset simulation and stage table changes are patches in eco/eco2, which
  `make eco2-sources` applies after those of eco/eco1 to a copy under build/cfar_eco2/src. The
  copy's netlist from the project's synthesis is `files.synth`, so the equivalence check proves the
  hand mapping against the new RTL. The bench's overrun checks run inside the existing runs.
- `make CONFIG=cfar_eco2 eco2` applies the netlist patch eco/eco2/spares.tsv to the 1.2 hand-off
  database: one spare scan flop and seven spare gates of group `spare_16` at the AHB registers, and
  revision bit 0 from its TIELO to its TIEHI. No cell is added, removed, moved or resized. The 22
  nets whose pins change are routed by the held-net method with every other net held; the 8 that only
  gained a pin keep their wiring and gain a branch, the hclk leaf among them. The hold ECO stage runs
  in a check-only form. runs/eco2.rst records the ECO.
- `make signoff` builds and signs off `cfar`, `cfar_eco1` and `cfar_eco2` in one schedule
  (flow/signoff.sh) that runs sign-off runs and own checks beside later stages, by cores and measured
  memory.

The release 1.3 run (runs/release_1_3.rst) wrote the same databases as the development build of
runs/eco2.rst, DEF for DEF. The ECO changed the masks M1, V1, M2, V2, M3, V3 and M4 (the new wiring
and the V1 enclosures on M1); V4 to M9 keep the masks of release 1.2, and `[frozen]` holds them. Setup
at SS stays +12.6 ps in func mode, hold at FF +6.5 ps in both modes, hold at SS +16.7 ps and at TT
+10.8 ps. The figures that moved from 1.2 are the AHB outputs' setup at SS (+1,569.8 to +1,565.0 ps,
hrdata[0]) and shift-mode setup to hrdata[0] (+1.1345 to +1.1295 ns), the bit whose revision input
moved to its TIEHI on a new wire, the AHB inputs' hold at SS (+35.0 to +34.4 ps), s_axis_tready's
setup (+116.2 to +116.1 ps) and the AHB outputs' hold at FF (+55.9 to +56.0 ps). The new scan hops
hold +21.7 and +24.9 ps at FF. No untouched net was rerouted (1.2: 301).
Sign-off reads cells_added 1 and cells_removed 1 for the revision move's two tie cells, whose
connections changed, while base_layers reads no change. The mutant draw on the 1.3 copy is 26 of 30
and 15 of 20 in control, the same survivors as 1.2 under new numbers.

To build release 1.2, check out commit 306430d and run `make signoff` with an empty build folder.

## Release 1.2

Release 1.2 adds an identification register and spare cells by one all-layer ECO on the release 1.1
database, so that software can read which release of the block it talks to, and so that a later fix
can be a metal-only change instead of reopening the base layers. The frozen RTL, constraints and
stages still rebuild release 1.1 (configuration `cfar`). The ECO is its own configuration, `cfar_eco1`
(signoff/cfar_eco1.toml, with the locked limits of `cfar`, a `[frozen]` table on the 1.1 hand-off
database that keeps placement, pins and outline, and the goals of no 1.1 cell moved and nets_rerouted
recorded). What changed:

- IDENT at 0x18 reads 0xCFA0_0102: design code 0xCFA0, revision 1.2 (releases 1.0 and 1.1 read 0
  there). The RTL, bench and reset simulation changes are patches in eco/eco1, which
  `make eco1-sources` applies to a copy under build/cfar_eco1/src before every sign-off run and CI
  step on `cfar_eco1`. The bench's IDENT checks run inside the existing twelve runs.
- `make CONFIG=cfar_eco1 handoff` copies the changed cone of the resynthesized copy into the 1.1
  hand-off database (flow/eco1_cone.py, flow/eco1.tcl), adds the decode flop `data_select[6]` on its
  neighbour's hclk leaf and scan chain, all 16 revision tie pairs and 18 spare groups (252 cells) on
  sites freed from fill with no 1.1 cell moved, routes the changed nets, traces the chain table, and
  runs the hold ECO stage and the hand-off stage on the result. runs/eco1.rst records the ECO, and
  doc/integration.rst gives the spare groups and the steps of a metal-only change.
- The hold ECO stage now stops when an endpoint is still under its margin after the last round.
- `make signoff` signs off `cfar` and then `cfar_eco1`, each with the command and every own check.

The figures that moved from release 1.1: setup at SS from +13.6 to +12.6 ps func and from +1.17 to
+1.13 ns shift, hold at FF from +7.2 to +6.5 ps, hold at SS from +15.3 to +16.7 ps and at TT from
+10.1 to +10.8 ps, the port registers' distance from the mean arrival from 36.7 to 36.9 ps, cells from
52,869 to 53,198, and mutants from 28 to 26 of 30. The ECO's detailed route rerouted 301 nets that the
ECO did not touch, 97 of them clock nets, which took setup at SS down by 1 ps and moved the thinnest
FF hold to an old scan hop (runs/eco1.rst). The held-net method that keeps every other net's wiring
did not route this ECO clean (runs/eco1.rst, *Routing*). The mutant draw lost two: IDENT bit 15
stuck at 0 changes no output (the bit is 0), and mutant 29, which sign-off set aside by a proof in
release 1.1, gets a sequential proof on the patched copy that stops undecided at its frame limit and
is caught by no bench run (runs/mutants.rst).

To build release 1.1, check out commit 5d793c1 and run `make signoff` with an empty build folder. At
306430d, `make signoff-config` (configuration `cfar`, the default) builds and signs off the same
database, whose placed, final and hand-off DEF equal those of release 1.1 byte for byte.

## Release 1.1

Release 1.1 gives the chip hold margin inside the block on the layout of release 1.0. It changes no
RTL, constraint or floorplan, and its stages through routing give the placed and final DEF of release
1.0 byte for byte. What changed:

- A hold ECO stage after routing (`make eco_hold`, flow/eco_hold.tcl, runs/hold_eco.rst). It extracts
  the routed database, times func and shift mode at FF and SS one corner a session as sign-off does,
  and gives the register that launches each endpoint under +6 ps the next slower threshold voltage of
  the same cell. Two SDFHx1 flops of `bank_read_mux.output_register[1]` became RVT, nothing was placed
  or routed, and hold at FF rose from +4.3 to +7.2 ps with setup and SS and TT hold unchanged. A first
  version with buffers at the load pins reached +6.5 ps, but its routing pass rerouted 206 other nets
  and took setup at SS to +12.6 ps, so it was replaced.
- Flat timing under a generated top (`make flat-timing`), one of the own checks of `make signoff`.
  Inside the block it reads the same worst hold and setup as the block alone, so the measured
  flat-to-block difference of 0 ps replaces the 4 to 6 ps of the kit's notes in doc/integration.rst.
- A testbench check of the SRAM read schedule, which the SRAM model feeds through an access trace. It
  catches mutant 110 (bank 5's chip enable always high), and the control draw rose from 14 to 15 of 20
  (runs/mutants.rst).
- The causes of the clk_core skew and the local skew on timing paths in doc/integration.rst, from
  `make clock-report` (runs/clock_skew.rst).

The figures that moved are hold at FF (+4.3 to +7.2 ps) and the control draw of the mutants (14 to 15
of 20). To build release 1.0, check out commit 8427665 and run `make signoff` with an empty build
folder.

## Release 1.0

Release 1.0 is commit 8427665. It contains the RTL, the specification, the interface, the integration
notes and the design review in doc/, the reference model and testbench, the SDC of the func and shift
modes, the flow from ORFS synthesis through our own OpenROAD stages, and the sign-off configuration. The hand-off views are
built, not committed. `make signoff` (or `make views` after the GDS) writes them into build/cfar/views:

| file | contents |
|---|---|
| cfar.odb, cfar.gds | routed hand-off database and layout |
| cfar.lef | abstract with the L outline, pins and obstructions |
| cfar.v, cfar.spef | netlist and parasitics |
| cfar_SS.lib, cfar_FF.lib | timing models, one corner a session |
| cfar_func.sdc, cfar_shift.sdc | plain SDC of each mode, read back against sign-off |

The first commits after 8427665 add the release run's records (runs/) and correct the read order of
the stage slack script. The commits after them are those of release 1.1.

### Outline

The outline is frozen at H = 169.56 um and W = 339.12 um, a bounding box of 57,501 um2 and an L of
46,001 um2. It was sized from the third route's routed area at 52% of the L core with the floorplan's
2.16 um margin and heights on the 1.08 um grid. flow/floorplan.tcl builds it from these fixed numbers,
and the floorplan check in CI holds it.

## Tools

The project needs the installed sign-off command `signoff`, which judges the build against the locked
limits in signoff/cfar.limits.toml, signoff/cfar_eco1.limits.toml, signoff/cfar_eco2.limits.toml and
signoff/cfar_eco3.limits.toml (configurations signoff/cfar.toml, signoff/cfar_eco1.toml,
signoff/cfar_eco2.toml and signoff/cfar_eco3.toml). It also needs OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog and Python 3 with NumPy. The installed OpenROAD, ORFS and Yosys are used as they are.

## Test

The test command is:

    make ci

`.ci/run` installs the Debian packages that the checks use when they are missing, checks that the
tools are installed, and calls it. `make ci` runs:

- `signoff run signoff/cfar.toml --only lock,design,bench,mutants,coverage`, then `--only
  lock,design,bench` on `signoff/cfar_eco1.toml` and `signoff/cfar_eco2.toml` after `make
  eco1-sources` and `make eco2-sources` have written their patched copies, and the five checks again
  on `signoff/cfar_eco3.toml` after `make eco3-sources`
- `make place`, the flow through synthesis, floorplan, scan swap, global placement, scan stitch and
  detailed placement, then `flow/check_placed.tcl` (no unconstrained endpoint, no SDC name that matches
  nothing, legal macros, every supply pin connected)
- `signoff run signoff/cfar.toml --early build/cfar/placed.odb`
- `tests/floorplan/check_floorplan.py` (the frozen outline, utilization on the L, the notch kept empty,
  pin sides, macro orientation, scan chains, routing layers)
- the reference model's self-test and the four-state reset simulation (tests/reset_x), on the 1.1
  sources and on the patched copies (the model on the 1.3 and 1.4 copies, whose model is patched)
- the reset race simulation (tests/reset_race) on the 1.4 copy, which must pass, and on the 1.3 copy,
  which must fail on real trials

The function checks run in two halves side by side (`cfar` then `cfar_eco1`; `cfar_eco3`, `cfar_eco2`
and then the reset race simulation), beside the flow checks. CI passed in 17.6 minutes on cores 8 to 14
from a clean checkout of commit 76f6147 with an empty HOME, beside the route stage of the release 1.4
run; later commits change only records and documents. It took 17.4 minutes on 15 cores at 26ac7c0 with
nothing else running. With the halves one after the other it took 26.5 minutes at 5d7b633 on 15
cores, and 29.2 minutes at 6472156 on 7 cores beside the release 1.4 development sign-off. CI took 15.8 minutes on 15 cores from a clean checkout of commit b5ebf0c with an
empty HOME, with nothing else running (18.1 minutes on 7 cores at 101490b, beside the release 1.2 ECO's detailed route;
15.1 minutes at 16ff05d, before the release 1.3 checks). In a
checkout without the locked limits beside it the lock check reads N/A; `signoff lock` passes in the
project's own checkout.

## Sign-off

`make signoff` builds every stage that is out of date and signs off the four configurations: release
1.1 (`cfar`) from synthesis through routing with its ECO, the hold ECO, the hand-off database, the GDS
and the hand-off views; the release 1.2 ECO on it (`cfar_eco1`); the release 1.3 ECO on that
(`cfar_eco2`); and the release 1.4 ECO on that (`cfar_eco3`). flow/signoff.sh schedules the steps on two sets of cores (stages on 0 to 7 at 8
threads, sign-off runs and own checks beside them on 8 to 14 at 7) and writes
build/schedule/schedule.log and a memory log. The four copies are synthesized side by side, nothing
but own checks runs beside the two large detailed routes (the route stage's, 27 GB, and the release
1.2 ECO's, 26 GB), and at most two sign-off runs run at once (about 20 GB each at their peak; the
command locks runs/signoff.csv while it writes a record). `make CONFIG=NAME signoff-config` signs
off one configuration alone.

Each configuration gets `signoff run signoff/NAME.toml` and the own checks: fanout on the cloned and
hand-off databases, the scan shift simulation through all nine chains, SLVT share and utilization of
the L, the stage slack table, the four-state reset simulation, flat timing under a generated top beside
the block alone, the readback of the plain SDC against sign-off's worst slack, and the port-group
slack. The target fails if the command or any own check fails. Stages rerun when the content of their
inputs changes.

From a clean checkout with an empty build folder the release 1.0 run took 2 hours 47 minutes on 8
cores, 112 minutes of it in the route stage. The release 1.2 run (two configurations, one after the
other) took 5 hours 39 minutes: 2 hours 44 minutes through routing, 68 minutes for the rest of
`cfar`, 45 minutes for the ECO's synthesis and stage, and 62 minutes for the rest of `cfar_eco1`. The
release 1.2 ECO stage alone took 55 minutes, its detailed route 41. The release 1.3 run (three
configurations in one schedule, runs/release_1_3.rst) took 3 hours 43 minutes: 1 hour 54 minutes to
the views of `cfar`, 37 minutes for the release 1.2 ECO stage, 20 minutes for the rest of both ECOs,
and 51 minutes for the sign-off runs and own checks that were still running after the stages; its
route stage took 5,487 s against 8,721 s in the release 1.2 run, for the same work and output. The
release 1.3 ECO stage took 152 s and its check-only hold stage 243 s.

## Layout of the tree

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file |
| sim/ | simulation model of the SRAM |
| tb/, tests/ | testbench, generated model vectors, reset and floorplan checks, clock, port and pin reports, flat timing |
| model/ | Python reference model with its self-test |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS synthesis settings and our own OpenROAD stages |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and the layout picture |
| signoff/ | sign-off configuration, locked limits and open items |

The block is one flat level with no hardened partition inside it. `make flat-timing` times it under a
generated top with a register on every port, and timing with the chip's own top level is outside this
repository.
