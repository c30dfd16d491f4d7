Woolerwater-CFAR integration notes
==================================

``cfar`` is one flat ASAP7 hard macro with ten fakeram_256x128 SRAMs inside an L-shaped outline. It
takes the power stream from the beam-power integrator on ``s_axis``, sends hit masks to the angle
engine on ``m_axis`` and is programmed over AHB-Lite. ``make views`` writes the hand-off views from the
hand-off database: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC. Ports and registers are
defined in *Woolerwater-CFAR interface*, the behaviour behind them in *Woolerwater-CFAR block
specification*.

The figures below were measured on the release 1.1 database, built by ``make signoff`` from an empty
build folder at commit 5d793c1, which gave SIGNOFF PASS (run record *Release 1.1 run*). Each can be
made again with the command in the table:

=====================================================  ========================================================
figures                                                command
=====================================================  ========================================================
outline, pin map, supply pins                          ``openroad -python -no_init -exit tests/pins/pin_map.py
                                                       build/cfar/handoff.odb``
clock insertion delay and skew                         ``make clock-report``
port-group slack                                       ``make port-slack`` (after ``make signoff``)
flat timing under a top                                ``make flat-timing``
static IR drop                                         items ``ir:drop/VDD`` and ``ir:drop/VSS`` of the sign-off
                                                       report
scan chain lengths                                     ``tests/scan_shift/run.sh`` (it prints them)
latency and cycles per map                             ``signoff run signoff/cfar.toml --only bench``,
                                                       and the random run at more seeds
=====================================================  ========================================================

Outline and pins
----------------

The bounding box is W = 2H wide. The north-east notch, 0.4W by 0.5H, is left to the integrator's
SRAM stack, so the block is an L of 1.6H^2. The outline is frozen at H = 169.56 um and W = 339.12 um.

==================================  ===========================
item                                frozen outline
==================================  ===========================
bounding box                        339.12 x 169.56 um
notch corner (x, y)                 (203.47, 84.78) um
notch                               135.65 x 84.78 um
L area                              46,001 um^2
==================================  ===========================

The pins, with the span along the edge (y on the west and notch edges, x on the south
edge):

============================  ====================  ======  ====  ================
interface                     edge                  layers  pins  span, um
============================  ====================  ======  ====  ================
``s_axis_*``                  notch, vertical edge  M4 M6   68    85.87 to 98.72
``m_axis_*``                  south                 M5 M7   26    268.80 to 273.63
``clk_core``, ``rst_core_n``  south                 M5 M7   2     169.54 to 169.76
``hclk``, ``hresetn``         west                  M4 M6   2     34.32 to 41.06
AHB-Lite                      west                  M4 M6   86    32.02 to 48.74
``scan_*``                    west                  M4 M6   20    48.91 to 52.58
============================  ====================  ======  ====  ================

Pins alternate between the two layers of their edge at a 0.192 um step. The floorplan stage places
them by rule: ``s_axis`` starts 1.08 um above the notch
corner, ``m_axis`` is centred at 0.8W, ``clk_core`` and ``rst_core_n`` start at 0.5W, and the west
group is centred at 0.25H.

Keep-outs for the top level:

- The block owns M1 to M7 over the whole L. The top routes over it only on M8 and M9, which carry the
  chip's grid.
- The notch is outside the block. The SRAM stack placed there must leave M4 and M6 access to the
  ``s_axis`` pins on the notch's vertical edge.
- Cells and macros are placed at least 2.16 um inside every edge of the L (the core margin). Only pin
  shapes and the wires to them reach into that margin.

Power
-----

``VDD`` and ``VSS`` are pins on vertical M7 straps, 0.544 um wide at a 10.8 um pitch, VDD and VSS
alternating. Below them the grid has M5 and M6 straps at 5.4 um and M1 and M2 rails along the rows.
The chip's M8 straps must cross every M7 pin strap and be connected there with M7 to M8 vias.

For static IR drop we assumed chip straps running east-west across the block, a VDD and a VSS strap
in every 21.6 um, with VDD at y = 5.4 um and VSS at y = 16.2 um plus multiples of 21.6 um. The block is
fed as an ideal supply at every crossing of such a strap with an M7 pin of its net. ``make ir-sources``
writes those points into signoff/cfar.power.toml from the floorplan database.

.. list-table:: Static drop on the bench workload at 1 GHz (106.9 mW, 69.0 mW of it in the SRAMs, estimated)
   :header-rows: 1

   * - rail
     - M7 straps
     - feed points
     - worst drop
     - share of 0.7 V
   * - VDD
     - 31
     - 200
     - 5.68 mV
     - 0.81%
   * - VSS
     - 31
     - 200
     - 6.70 mV
     - 0.96%

The limit of the specification is 2% per rail for the block. The drops of the levels add, so the
chip's budget must hold its own drop at the feed points plus these figures. The SRAM power is an
estimate, so both drops are estimates too.

Clocks
------

Each clock has its own tree from its port. The SRAM clock pins hang on the register tree of
clk_core. The table gives the insertion delay from the clock port to every
register and SRAM clock pin, in func mode with propagated clocks and the routed parasitics. Each sink
takes the midpoint of its early and late arrival, which is the arrival without the 5% derates.

.. list-table:: Insertion delay in ps
   :header-rows: 1

   * - clock
     - corner
     - sinks (registers + SRAMs)
     - min
     - mean
     - max
     - skew
     - port slew
   * - clk_core
     - SS
     - 10,219 + 10
     - 306.9
     - 351.4
     - 483.0
     - 176.2
     - 45.9
   * - clk_core
     - FF
     - 10,219 + 10
     - 183.0
     - 211.7
     - 314.0
     - 131.0
     - 22.1
   * - hclk
     - SS
     - 151
     - 136.9
     - 147.3
     - 152.4
     - 15.5
     - 31.2
   * - hclk
     - FF
     - 151
     - 80.0
     - 84.2
     - 87.2
     - 7.2
     - 15.4

Skew is the spread between the earliest and the latest sink. Every port budget counts from the mean
arrival at the registers, so the top must balance its clock at our clock port to the mean insertion
delay (351.4 ps at SS, 211.7 ps at FF on clk_core) and not to the minimum or the maximum.

Each clock port is timed with a BUFx4_ASAP7_75t_R driver, as every input, and the port slew above is
that driver's slew into the port's net. The top's clock driver must give a slew no slower than this
at SS, because the block's tree was built and timed with it.

The clk_core skew is broken down below by the branch that clocks each sink. A gated register counts
under its clock gate, and no sink is in two groups. The figures come from ``make clock-report`` on the
release 1.1 build (commit 5d793c1, build/cfar/handoff.odb with its handoff.spef and the clock tree
stage's log), with the same midpoint arrivals as the table above.

.. list-table:: clk_core insertion delay by group in ps, min / mean / max
   :header-rows: 1

   * - group
     - sinks
     - SS
     - FF
   * - ungated registers
     - 1,523
     - 345.8 / 359.6 / 432.5
     - 210.3 / 220.3 / 282.0
   * - ungated, on a leaf split buffer
     - 2
     - 480.1 / 481.5 / 483.0
     - 311.2 / 312.6 / 314.0
   * - port registers on their own buffer
     - 11
     - 340.0 / 342.6 / 345.3
     - 211.4 / 214.0 / 216.3
   * - registers delayed by useful skew
     - 0
     - none
     - none
   * - SRAM clock pins
     - 10
     - 383.8 / 422.4 / 443.5
     - 238.7 / 270.0 / 287.3
   * - bank output registers (10 gates)
     - 1,280
     - 333.0 / 355.7 / 409.1
     - 196.1 / 212.8 / 247.1
   * - head registers (5 gates)
     - 640
     - 349.8 / 367.2 / 412.0
     - 211.4 / 222.5 / 251.5
   * - ``table_builder.builder_gate``
     - 500
     - 306.9 / 327.4 / 385.6
     - 183.0 / 199.4 / 247.8
   * - ``stream_out.detect_gate``
     - 370
     - 318.4 / 331.3 / 353.4
     - 190.2 / 203.4 / 217.5
   * - ``window_unit.detect_gate``
     - 1,423
     - 330.0 / 344.6 / 356.1
     - 198.3 / 208.3 / 217.9
   * - ``corner_unit.detect_gate``
     - 4,423
     - 342.0 / 351.2 / 387.7
     - 204.0 / 209.7 / 232.2
   * - ``core_control.settings_gate``
     - 47
     - 367.0 / 375.5 / 415.6
     - 219.7 / 225.7 / 250.9
   * - all sinks
     - 10,229
     - 306.9 / 351.4 / 483.0
     - 183.0 / 211.7 / 314.0

No part of the 176.2 ps is deliberate skew. The useful skew step of the clock tree stage delayed no
register in this build (its log reads ``SKEW 0 registers capture later``). The 11 port registers that
the tree stage fed from a buffer of their own, because they arrived there up to 56.8 ps after the
mean, now sit 6.1 to 11.4 ps before it at SS and within 5 ps of it at FF. Each SRAM takes its clock
through a buffer of its own at the pin, which puts the SRAM pins 32 to 92 ps after the mean at SS.
None of these groups sets an end of the spread, and without them it is still 176.2 ps at SS and
131.0 ps at FF.

The early end is a gated branch. The 500 registers behind ``table_builder.builder_gate`` start at
306.9 ps, 44.5 ps before the mean, and all gated registers together span 306.9 to 415.6 ps at SS. The
late end is two ungated flops, ``bank_read_mux.above[127]`` and ``bank_ring.write_bank_2[9]`` (483.0
and 480.1 ps). The tree stage's fix for long leaf nets gave them a buffer one level below their leaf
buffer, to keep their clock slew under the limit. Without these two the latest sink is an SRAM clock
pin at 443.5 ps (spread 136.6 ps at SS, 104.3 ps at FF). The same fix put 331 gated registers on such
buffers, between 337.1 and 415.6 ps at SS.

The local skew of a timing path is the launch register's arrival minus the capture register's, from
the same midpoints. A positive value costs setup and a negative one costs hold. The report takes the
worst path to every clk_core endpoint (21,614 for setup, 21,730 for hold at SS) and gives the
worst skew over all of them and the skew on the path with the least slack:

.. list-table:: Local skew on clk_core timing paths, release 1.1 build
   :header-rows: 1

   * - check
     - worst over all endpoints
     - on the path with the least slack
   * - setup, SS
     - +119.4 ps, ``bank_read_mux.above[127]`` to ``table_builder.head[2].word_register[126]`` (scan
       input), slack 701.9 ps
     - +14.9 ps, ``core_control.cfg_outer_bins[1]`` to ``corner_unit.corner_tap[2].select[14]`` copy 2,
       slack 13.6 ps
   * - setup, FF
     - +94.3 ps, the same path, slack 792.6 ps
     - +36.9 ps, ``stream_in.beat_data[18]`` to ``table_builder.prefix_3[16]``, slack 427.8 ps
   * - hold, SS
     - -136.3 ps, ``table_builder.write_data[64]`` to ``bank_ring.ring[5].memory.macro`` (``wd_in[64]``),
       slack 171.0 ps
     - +3.6 ps, ``bank_read_mux.row_guard_early[117]`` to
       ``bank_read_mux.output_register[4].word_register[56]`` (scan input), slack 16.1 ps
   * - hold, FF
     - -103.8 ps, the same path, slack 16.0 ps
     - -1.0 ps, ``stream_out.m_axis_tdata[8]`` to ``stream_out.m_axis_tdata[12]`` (scan input), slack
       7.2 ps

The largest values are not on the critical paths. The setup one starts at a flop of the leaf split
pair, and the hold one ends at the latest SRAM clock pin, where bit 73 of the write data has 8.1 ps of
hold slack at FF (an estimate, because it rests on the SRAM's typical view). In release 1.0 the
thinnest hold path at FF, from ``bank_read_mux.output_register[1].word_register[92]`` to bit 91, had
20.4 ps of skew against it, because its capture flop is on a leaf split buffer within its bank output
register's branch. Release 1.1 gives its launching flop the RVT flavour, and the thinnest path at FF
is now one with 1.0 ps of skew. Clock gate enables are captured at the gate, ahead of its
branch, so those paths see up to +219.2 ps at SS by construction (worst setup slack 47.7 ps).
``report_clock_skew`` in the same session, with derates, uncertainty and CRPR, gives -222.0 ps for hold
at SS and -159.5 ps at FF, both from a rotation mux select register into ``bank_read_mux.above[127]``.
Slacks are those of this session, in func mode on the hand-off SPEF.

Resets
------

``rst_core_n`` and ``hresetn`` are active low and asynchronous. Each pin resets its own domain through
a ``cfar_reset_sync`` (asynchronous assertion, release after two edges of the clock), and the other
domain sees it through a two-flop synchronizer that asserts and releases two edges of that domain's
clock after the pin (release 1.4; in releases 1.1 to 1.3 that view asserted with the pin). The detail
is in the specification's *Resets*.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone
     - first access after it
   * - ``rst_core_n``
     - 4 hclk periods (16 ns at 250 MHz), both clocks running
     - The core returns to idle and unarmed with the register defaults as its settings. Mask beats in
       flight are lost, ``s_axis_tready`` and ``m_axis_tvalid`` are low. An event whose request hclk
       has seen is still delivered whole at the first or second hclk edge after the fall, and later
       ones are lost. Register values are kept.
     - AHB accesses go on during the reset. From the second hclk edge after the fall, a CTRL write
       waits until hclk sees the core out of reset, two hclk edges after the rise, and is then taken. A
       CTRL write that ends at the first or second edge after the fall is taken and its command lost. The first ``s_axis`` transfer is possible once a
       START has been applied, when ``s_axis_tready`` rises.
   * - ``hresetn``
     - 4 hclk periods (16 ns at 250 MHz), both clocks running
     - The registers, STATUS and HIT_COUNT return to their defaults. The core keeps running on its
       settings, stays armed and its mask beats leave normally. A command that the core captures by the
       second clk_core edge after the fall is kept whole. Other commands in the crossing and events in
       flight are lost.
     - The first AHB address phase taken is the one sampled at the third hclk edge after hresetn rises.
       Streams are not interrupted.

In func mode ``scan_mode`` must be 0. Under ``scan_mode`` each synchronizer's output follows its
reset pin directly and the synchronizer flops keep their state, because their own asynchronous reset
is then held inactive. The tester must therefore hold both reset pins high during shift.

Stream latency and throughput
-----------------------------

A mask beat is transferred on ``m_axis`` 14 clk_core edges after the transfer of its completing beat
on ``s_axis``, for every cell and every window setting. The completing beat is the one that holds
column 4k+3+OUTER_BINS of row r+OUTER_ROWS, or the virtual beat that stands for it past column 1023
(specification, *Completion and row ends*). The angle engine sets its beam-data delay from the window
settings and this figure.

The figure was measured, not taken from the pipeline table. The testbench computes the completing
beat of every mask beat from the specification and fails a run when a mask beat arrives at any other
edge than 14 after it, so every run that passes has seen 14 on every beat (``FIGURE latency_cycles``).
We built the testbench with Verilator as sign-off does and ran its eleven fixed runs and the random run
at seeds 1 to 12 (``+test=random +seed=N +verbose``, which prints the settings of each map) on the RTL
of commit 1200c7e, which is the RTL of the release:

- all 23 runs passed with ``FIGURE latency_cycles 14``, on 449,968 mask beats
- they used 143 different window settings (OUTER_ROWS, GUARD_ROWS, OUTER_BINS, GUARD_BINS), with every
  OUTER_BINS from 2 to 24, so every K = floor((OUTER_BINS+3)/4) from 1 to 6 and every OUTER_BINS mod 4
- the sign-off bench check of the third route (RTL of commit 32dae35) gave 14 on all its 12 runs too

Not every one of the 828 allowed window settings was simulated. The settings choose only the
completing beat and the tap positions, and every pipeline register advances every cycle, so the depth
does not depend on them.

A 512-row map sent at full rate takes 131,092 cycles from its first ``s_axis`` transfer to its last
``m_axis`` transfer at OUTER_BINS 24 (the workload run, ``FIGURE map_cycles``), which is 131.1 us at
1 GHz. 144 maps then take 18.9 ms of the 20 ms slot. A map of MAP_ROWS rows gives
256 x (MAP_ROWS - 2 x OUTER_ROWS) mask beats, and the next map can start in the cycle after the last beat
of the previous one.

Scan
----

Flops are SDFH scan flops stitched by location, with chains that never mix clock domains. SDFH has
only QN, so data inverts from flop to flop along a chain.

.. list-table:: Chains
   :header-rows: 1

   * - chain (``scan_in``/``scan_out`` bit)
     - clock
     - flops
   * - 0 to 7
     - clk_core
     - 1333, 1386, 1213, 1295, 1333, 1226, 1216, 1213 (10,215)
   * - 8
     - hclk
     - 147

- Shift runs at 100 MHz on both clocks (10 ns) with ``scan_en`` and ``scan_mode`` at 1. ``scan_en``
  selects the scan inputs and opens every clock gate through its test enable. ``scan_mode`` bypasses
  the reset synchronizers, as described under Resets.
- In func mode both must be 0. The SDC holds them there by case analysis.
- The eight reset synchronizer flops (two in each of ``core_reset_sync``, ``core_bus_reset_sync``,
  ``bus_reset_sync`` and ``bus_core_reset_sync``) are not on a chain, because no ASAP7 scan flop has an
  asynchronous reset and a chain must not end on a synchronizer's first stage. They are the only flops
  off the chains (item ``full_scan`` of signoff/pending). Their faults are not testable by scan.
- The shift simulation of the hand-off netlist flushes 256 bits through each of the nine chains
  (``make scan-shift``). It passed in the release run. Capture patterns were not generated.
- In release 1.2 chain 8 holds 148 flops, with ``data_select[6]`` right after ``data_select[5]``, so
  its data inverts the other way. The 36 spare flops are on no chain, which makes 44 of 10,407 flops
  off the chains. The ECO's chain table (build/cfar_eco1/scan_chains.tsv) is traced from its database
  and lists the spare flops without a chain.
- In release 1.3 chain 8 holds 149 flops. The spare flop ``spare_16_flop_0``, which holds
  DONE_OVERRUN, sits between ``ahb_regs.map_done`` and ``ahb_regs.hit_count[4]``, so the chain's data
  inverts as in release 1.1. 43 of 10,407 flops are off the chains (the 8 synchronizer flops and 35
  spare flops). The table is build/cfar_eco2/scan_chains.tsv.

Spare cells and the revision (release 1.2)
------------------------------------------

Release 1.2 adds spare groups and the revision tie cells to the release 1.1 layout, so that a later
fix or revision change needs new metal only. Every 1.1 cell keeps its place and name. New cells stand
on sites that fill took before.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - count
     - inputs tied to
   * - NAND2x1_ASAP7_75t_L
     - 2
     - TIEHI
   * - NOR2x1_ASAP7_75t_L
     - 2
     - TIELO
   * - INVx1_ASAP7_75t_L
     - 2
     - TIELO
   * - BUFx2_ASAP7_75t_L, AOI21x1_ASAP7_75t_L, XOR2x1_ASAP7_75t_L
     - 1 each
     - TIELO
   * - OAI21x1_ASAP7_75t_L
     - 1
     - TIEHI
   * - SDFHx1_ASAP7_75t_L (CLK, D, SE and SI)
     - 2
     - TIELO
   * - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 1 each
     - (drive the group's inputs)

- A fix should find a group within about 40 um of Manhattan wire, a few ps on M2 and M3 at this node.
  Groups therefore sit on a 40 um grid over the standard-cell rows (16 groups, at y = 22 and 62 um and
  x = 22 to 302 um), and one more group each sits at the middle of the AHB registers and of the core
  control, where a late fix is likeliest. That makes 18 groups and 252 cells, 0.5% of the cells.
- Outputs are open. The groups and their two tie nets are dont_touch, and their flops are on no scan
  chain (they count under ``full_scan`` in signoff/pending). The flops' clock pins are tied low, so
  they are constants to the clock tree and to timing.
- Group names are ``spare_NN_KIND`` (``spare_07_nand2_1``, ``spare_17_flop_0``). The ECO report
  ``build/cfar_eco1/reports/eco1_cells.rpt`` lists each group's place, and the layout picture of
  release 1.2 frames them in green.

Each of the 16 revision bits of IDENT (``ahb_regs.revision_bits``) has its own pair
``ahb_regs.revision.pair[i].tie_high`` and ``tie_low`` (TIEHIx1_ASAP7_75t_R beside
TIELOx1_ASAP7_75t_R), both dont_touch. The bit's net is joined to one cell of the pair, and the other
cell's output is open (16 open outputs in release 1.2). Each bit feeds its own read gate.

A metal-only change, for a new revision or a logic fix with spares, goes as follows.

- Change the RTL in a patch of its own and synthesize the copy as for release 1.2.
- For a revision change, move each changed bit's joint from one tie cell of its pair to the other.
  The tie outputs are M1 pins. The move of bit 0 in release 1.3 was routed on V1 to M3.
- For a logic fix, take the nearest group's cells, lift their inputs off the tie net and join them
  to the logic, on V1 and the metal above. A spare flop needs a clock leaf of its domain and, for
  scan, a place on a chain.
- Route only the changed nets, then extract, run the hold ECO stage and sign off with
  ``[frozen]`` keep = ["base_layers"] on the release database, so that no cell and no fill moves.
  Release 1.3 did so (``make CONFIG=cfar_eco2 eco2``, runs/eco2.rst). Its nets that only gained pins
  kept their wiring and were given a branch from their old pin nearest to the new one, and every
  other net kept its wiring.

Spares left after release 1.3
-----------------------------

Release 1.3 uses eight cells of group ``spare_16`` at the AHB registers for DONE_OVERRUN and moves
revision bit 0 to its TIEHI. The other 17 groups are untouched.

.. list-table::
   :header-rows: 1

   * - group
     - used in release 1.3
     - left
   * - ``spare_16`` (14.4, 35.1 um)
     - ``flop_0`` (the register), ``nor2_0``, ``nor2_1``, ``nand2_0``, ``inv_0``, ``inv_1``,
       ``aoi21_0``, ``oai21_0``
     - ``nand2_1``, ``buf_0``, ``xor2_0``, ``flop_1``
   * - ``spare_17`` at the core control (39.4, 42.1 um), and ``spare_00`` to ``spare_15`` on the grid
     - none
     - all 12 logic cells each

That leaves 208 spare logic cells in all, 35 of them flops. Release 1.4 (in development) takes three
more, ``spare_16_nand2_1``, ``spare_16_xor2_0`` and ``spare_17_nand2_0``, each as an inverter with its
other input tied high, for three bits of the held command set, which leaves 205, with ``buf_0`` and
``flop_1`` in ``spare_16``. In release 1.3 revision pair 0 drives
bit 0 from its TIEHI and its TIELO is open, and 15 pairs keep the joints of release 1.2, so 16 tie
outputs are still open.

Timing views
------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - corners
     - SS for setup, SS and FF for hold (sign-off also times TT). One corner a session.
   * - parasitics
     - extracted from the routed database with the kit's one rule set
   * - derates
     - 0.95 early and 1.05 late on cell and net delays, 0.90 and 1.10 on the SRAM
   * - uncertainty
     - setup 30 ps on clk_core and 120 ps on hclk, hold 8 ps on both, in both modes
   * - port driver and load
     - BUFx4_ASAP7_75t_R on every input, 5 fF on every output
   * - Liberty views
     - cfar_SS.lib and cfar_FF.lib, each written in a session with only its corner loaded, from the
       plain func SDC without driving cells on the clock ports (flow/view_sdc.tcl)
   * - SDC
     - cfar_func.sdc and cfar_shift.sdc, plain SDC with literal values, read back in a fresh OpenSTA
       session against sign-off's worst slack (``make readback``)

The fakeram_256x128 Liberty is one typical view that serves both corners, which is why it gets the
doubled derate. Every figure that rests on it is an estimate: paths launched or captured at the SRAMs
(read data at 218 ps, setup 50 ps), the SRAM clock pins' arrival in the clock table, the macro's
minimum period, power and IR drop.

Port timing and hold margin
---------------------------

Input and output delays count from the mean clock arrival at the registers (``at_mean_arrival`` in the
SDC). The budgets are 380 ps on ``s_axis``, 520 ps on ``m_axis`` and 1.8 ns on AHB-Lite, with 0 ps as
the minimum input and output delay. Output groups are taken from the sign-off run. Sign-off lists an
input port only where it starts an endpoint's worst path, so input groups come from our own session
with the same SDC, SPEF and corner, which matches sign-off on every output group.

.. list-table:: Worst slack in func mode, ps, on the release 1.3 hand-off database (release 1.2 in brackets where it differs)
   :header-rows: 1

   * - port group
     - setup, SS
     - hold, SS
     - hold, FF
   * - ``s_axis`` inputs
     - +61.2
     - +58.0
     - +8.6
   * - ``s_axis_tready``
     - +116.1 (+116.2)
     - +294.7
     - +154.6
   * - ``m_axis`` outputs
     - +71.1
     - +97.5
     - +51.8
   * - AHB inputs
     - +1,764.4
     - +34.4 (+35.0)
     - +8.3
   * - AHB outputs
     - +1,565.0 (+1,569.8)
     - +116.9
     - +56.0 (+55.9)

The figures are those of ``make port-slack`` in the release 1.3 run (runs/release_1_3.rst) on
``cfar_eco2`` and ``cfar_eco1``; runs/release_1_2.rst gives those of release 1.1. The AHB outputs'
setup ends at ``hrdata[0]`` through the IDENT read terms, whose bit 0 moved to its TIEHI in 1.3.

The worst setup paths of ``s_axis_tready`` and ``m_axis_tvalid`` start at ``core_reset_sync``, whose
output holds both low in reset.

For the top's flat timing the hold margin at FF is the table's hold column on top of the 8 ps hold
uncertainty. An input changes at the earliest at the mean clock arrival (0 ps minimum input delay),
and the ``s_axis`` inputs then have 8.6 ps and the AHB inputs 8.3 ps to spare. The top's launch flops
must therefore not clock earlier than our mean arrival by more than that, so its clock at our port
must be balanced to the mean insertion delay above. The outputs change at least 51.8 ps after the mean
arrival at FF, which is the hold the receiving flops can take.

Inside the block the worst hold at FF is +6.5 ps in releases 1.2 and 1.3, on the scan input of
``bank_read_mux.row_outer_early[42]`` (+7.2 ps in release 1.1, on the scan input of
``stream_out.m_axis_tdata[12]``). Timed flat under a top, the block's internal hold and setup equal
those of the block alone at SS and FF in both modes, to within 0.01 ps, in all three releases
(runs/flat_timing.rst; for 1.3 the own checks of the release 1.3 run). The measured flat-to-block
hold difference is therefore 0 ps, in place of the 4 to 6 ps that the sign-off command's notes for this kit give, and the
top does not need to keep a hold margin for paths inside the block.

Flat timing with a top
----------------------

``make flat-timing`` reads the hand-off netlist and SPEF under a top that it writes from the port
list. A root buffer drives each clock port through the SDC's driving cell (BUFx4_ASAP7_75t_R), which
gives the port slew of the clock table. A branch of buffers and a wire of assigned delay clock the
top registers at the mean arrival at the block's registers. Every port has a DFFHQNx1_ASAP7_75t_R on
the top, and a late-only wire delay makes the top side of each port path take exactly the budget on
the setup side, while hold sees the bare register next to the pin. The flat run takes its clocks,
derates, uncertainties and case analysis from the same SDC as the block alone, prints every figure
beside the block alone's, and fails when an endpoint inside the block has negative hold. It ran at SS
and FF in both modes on the release 1.1 database, as one of the own checks of ``make signoff`` (run
record *Flat timing with a top level*), and passed:

.. list-table:: Worst slack in func mode, block alone and flat, ps
   :header-rows: 1

   * - paths
     - setup, SS alone
     - setup, SS flat
     - hold, FF alone
     - hold, FF flat
   * - internal
     - +13.6
     - +13.6
     - +7.2
     - +7.2
   * - ``s_axis`` inputs
     - +62.7
     - +15.3
     - +10.3
     - +61.4
   * - ``s_axis_tready``
     - +114.7
     - +75.4
     - +153.1
     - +119.8
   * - ``m_axis`` outputs
     - +69.9
     - +32.7
     - +51.0
     - +11.1
   * - AHB inputs
     - +1,764.1
     - +1,718.0
     - +7.7
     - +57.6
   * - AHB outputs
     - +1,617.1
     - +1,588.9
     - +55.7
     - +28.9

The block-alone figures come from the plain hand-off SDC and differ from those of the port table above
by up to 2.3 ps. Port paths lose 13 to 47 ps of setup in the flat run. In the block alone each counts its clock
from a reference register inside the block and is credited with the derates of the tree that this
register shares with the other end, while the top's registers share only the top's root buffer with
the block. Hold on the outputs falls by the same credit and the capturing register's hold time, to
+11.1 ps at FF on ``m_axis``, and hold on the inputs rises by the launching register's clock-to-output.
A clock driver with 4.5 times the port slew at SS (HB1xp67_ASAP7_75t_R) moved the internal hold by
0.4 ps at most.

What was not checked
--------------------

- Flat timing with the chip's own top, its parasitics and its clock tree. The flat run uses a generated
  top whose nets are ideal apart from the block's port nets.
- Shift-mode port paths, and any port group at TT. Sign-off times them, but they are not in the tables
  above.
- Crosstalk and dynamic IR drop, which the installed tools do not analyse.
- The Liberty views against the layout. Sign-off does not judge them.
- The latency on each of the 828 window settings. 143 of them were simulated.
