ECO 3: reset views that change only at clock edges, revision 1.4
===============================================================

Release 1.4 is a metal-only ECO on the release 1.3 hand-off database. The earlier stages rebuild that
database unchanged, and ``make CONFIG=cfar_eco3 eco3`` applies the netlist patch eco/eco3/rewire.tsv to
it (flow/metal_eco.tcl, the release 1.3 ECO script made generic), routes the changed nets by the
held-net method, traces the chain table and compares the DEF with the 1.3 hand-off DEF. The hold ECO
stage then runs in its check-only form, followed by the hand-off stage. The RTL, bench and reset
simulation changes are patches in eco/eco3, applied after those of eco/eco1 and eco/eco2 to a copy
under build/cfar_eco3/src, whose netlist from the project's synthesis is ``files.synth``.

The figures come from the development build of this session: the stages of ``cfar``, ``cfar_eco1``
and ``cfar_eco2`` built from an empty folder in a clone of commit f5993fc, fast-forwarded to f758177
before its release 1.3 ECO stage (in between, only the ECO script's file name and its "=PIN" form
changed for that stage, which then took 157 s against 152 s in the release 1.3 run), then the release
1.4 stages on commit 6472156 in the project's checkout. Reports are in build/cfar_eco3/reports (not
committed).

Cause
-----

hclk's view of rst_core_n (``bus_core_reset_sync``) and clk_core's view of hresetn
(``core_bus_reset_sync``) were ``cfar_reset_sync`` instances, whose flops the pin clears
asynchronously. The views are terms in logic that keeps running, such as the map-done and frame-error
capture, the CTRL write's wait and take terms, ``hreadyout``, and the core's command capture. A pin that
fell inside the setup window of an edge of the other clock changed those terms inside the window of
every register that they reach, so each register could take a different value. The reset pins' SDC
maximum delay bounds those paths without timing them against the running clock.

Working out the mend found a second hazard. With synchronous views the core can still capture a
command for two or three clk_core edges after hresetn falls, while the bus reset cleared the command
type and the held set at its first hclk edge, and selected their defaults at a START take at that
edge. The core could then capture the defaults, a STOP that nobody wrote, or a mix.

Fix
---

- The views are plain two-flop synchronizers of the pin (``cfar_reset_sync`` with ``ASYNC_ASSERT`` 0),
  so they assert and release at edges of their own clock.
- The command type changes only at a command take, and the held set only at a START take, with no
  reset term in either, so that a take at the first edge of a bus reset loads them whole.
- IDENT reads 0xCFA0_0104.

In the layout this is a change of wiring only:

.. list-table::
   :header-rows: 1

   * - change
     - pins
   * - each view's first flop takes the pin's OR with scan_mode at D (the net that fed its reset), and
       the reset pins of both flops join tie cells that already fed their D or SETN pins
     - 6
   * - the held set's clock gate ``ahb_regs.held_gate.gate`` takes ``_30556_`` (start_take) at ENA, and
       the OR of start_take with the bus reset loses its output
     - 2
   * - the command type's next-state gate ``_63575_`` (OA21) takes a tie (``net196``) on its reset input
     - 1
   * - 37 of the held set's 42 next-state gates (NOR2, NAND2, AND2 of the field and the bus reset) take
       the field on both inputs
     - 37
   * - the other five gates, on the reset net ``net5815``, keep their inputs and lose their outputs.
       Their flops take the field net directly (outer_bins 1 and 2), or from a spare whose other input
       stays tied high: ``spare_17_nand2_0`` on window[16]'s QN (outer_bins[0]), ``spare_16_nand2_1``
       on window[20]'s QN (outer_bins[4]) and ``spare_16_xor2_0`` on window[25]'s QN (guard_bins[1])
     - 15
   * - revision bits 0 and 1 to their TIELO, bit 2 to its TIEHI
     - 9

No cell is added, removed, moved or resized. The patch changes 72 pins on 70 nets. Nine nets lose all
their connections and go (the five gate outputs, the OR's output and three revision nets). Of the rest,
15 are routed again and 46 keep their wiring and gain a branch (reports/eco3_changes.rpt)::

    COMPARE build/cfar_eco2/handoff.def -> build/cfar_eco3/eco3.def: 742370 -> 742370 cells, 53731 -> 53728 nets
    COMPARE 46 net branched, 6 net new, 9 net reconnected, 9 net removed

No other net moved. The held route took 70, 10, 9, 2, 2 and 0 violations over six iterations, and the
stage took 212 s.

Routing near a clock trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first patch had all 42 held-set gates take the field on both inputs. Its held route, tried on the
1.1 hand-off database, ended with one short: the branch between the two inputs of ``_63569_`` (the gate
of outer_bins[4]) against the keep-out of a clock trunk's double-spacing rule on M2 at (10.44, 43.81).
Routing that gate's field net again whole gave two shorts there. The reset net ``net5815`` then had to be
routed again whole because it lost four gate inputs, and its wire to ``_63569_`` met the same keep-out.
The five gates on ``net5815`` were therefore left alone, and the flops take their fields another way.
A branch from ``_20444_`` (outer_bins[0]) met the keep-out on M3 at (9.47, 42.84), because its inverter
lies under the same trunk, so that bit takes a spare of ``spare_17`` on window[16]'s QN. The final
patch routes with no violation.

Timing
------

The check-only hold stage on the ECO database::

    TIMING func FF setup 210.90 hold 6.52 ps, 0 hold endpoints under 6.0 ps
    TIMING func SS setup 12.59 hold 16.73 ps, 0 hold endpoints under 6.0 ps
    TIMING shift FF setup 1522.85 hold 6.52 ps, 0 hold endpoints under 6.0 ps
    TIMING shift SS setup 1128.44 hold 16.73 ps, 0 hold endpoints under 6.0 ps

``make eco3-paths`` times the rewired paths in func mode (ps). The reset pins into the views' first
flops carry the SDC's maximum delay and no hold check.

.. list-table::
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - hresetn to the core view's first flop
     - +899.8
     - not timed
     - +948.7
     - not timed
   * - rst_core_n to the bus view's first flop
     - +866.0
     - not timed
     - +914.2
     - not timed
   * - core view, first to second flop
     - +841.4
     - +61.7
     - +908.1
     - +27.3
   * - bus view, first to second flop
     - +3,750.8
     - +62.3
     - +3,818.1
     - +27.4
   * - launched by the core view
     - +568.9
     - +146.5
     - +761.1
     - +66.3
   * - launched by the bus view
     - +1,802.5
     - +122.8
     - +1,938.1
     - +54.8
   * - held set clock gate enable
     - +1,775.0
     - +178.3
     - +1,926.2
     - +92.9
   * - command type, to D
     - +1,842.2
     - +102.5
     - +1,960.3
     - +45.0

The check-only hold stage and sign-off agree with release 1.3 on every worst slack: setup at SS in
func mode +12.59 ps (1.3: +12.60), hold at FF +6.52 ps in both modes, at SS +16.73 ps, in shift mode
setup at SS +1,128.4 ps (1.3: +1,129.5).

Own checks
----------

On the ECO database: fanout (cloned 1.1 and hand-off databases), the scan shift simulation through all
nine chains, SLVT share (6.1% of 53,198 cells) and utilization (52.0% routed), the stage slack table,
the four-state reset simulation (IDENT cfa00104), flat timing in both modes (internal hold at FF 6.51
ps flat against 6.52 ps alone in shift mode), the readback of the plain SDC and the port slack all
passed. The port groups that moved from 1.3 are s_axis_tready's setup at SS (+116.1 to +116.0 ps), the
AHB outputs' setup at SS (+1,565.0 to +1,564.1 ps, from ``bus_reset_sync`` to ``hrdata[0]``) and the
AHB inputs' hold at FF (+8.3 to +8.0 ps, ``hwdata[7]`` to ``window[7]``). The reset race simulation passes on the 1.4 copy and fails on the 1.3 copy (``make
reset-race``)::

    RESET_RACE PASS: case 1 passed 16 trials with 12 race events, case 2 passed 76 trials with 20 race
    events, case 3 passed 18 trials with 12 race events, case 4 passed 84 trials with 815 race events
    and 6 captures inside the window (IDENT cfa00104, build/cfar_eco3/src, 109 s)
    RESET_RACE FAIL: case 1 failed 7 of 16 trials, case 2 failed 12 of 76 trials, case 3 failed 16 of 18
    trials, case 4 failed 0 of 84 trials with 0 captures inside the window (IDENT cfa00103,
    build/cfar_eco2/src, 112 s)

Case 4 cannot judge the 1.3 copy, whose core sees the bus reset with the pin and so never captures
there. Two scratch variants of the 1.4 RTL show what cases 2 and 4 add. With the bus reset still
clearing the command type and enabling the held set, case 2 fails 8 of 76 trials (the core captures a
STOP with the defaults) and case 4 fails on each of its 6 captures. With the held set still taking its
defaults when the bus reset meets a START take, case 4 fails on each of its 7 captures.

Development sign-off
--------------------

``make CONFIG=cfar_eco3 signoff-command SIGNOFF_FLAGS=--record`` on the build of 6472156 (cores 0 to
7, 8 threads, 06:58 to 07:34 UTC) gave SIGNOFF FAIL with 26 checks passed and three failed:

- frozen: the configuration claimed that V4 and above keep the masks of release 1.3, but the
  wiring of the five opened gate outputs and three of the new branches used V4 to M6. V6 to M9 did
  not change. The configuration now claims V6 to M9, and ``--only frozen,goals`` on the same build
  passed frozen (9 of 9: base_layers, pins, outline and the six layers). Its goals errored there for
  want of the bench and area figures that only a full run measures; in the full run they passed.
- routing: two corner-spacing violations on M2 in the new wiring, net196 at (23.718, 43.299) and
  ``_01253_`` against ``_01255_`` at (26.808, 42.327). The held-net route had reported none.
  ``drt::check_drc`` over the ECO's area of the 1.3 and 1.4 hand-off databases shows the same two as
  the only new markers. A scratch ECO that routed those two nets again whole instead of branching them
  gave two other corner-spacing pairs (``_20438_`` against ``net175`` on M3, ``_01255_`` against
  ``_01560_`` on M4). Mended in the ECO stage since 57957f9 (below); sign-off not run again on it.
- equiv: ``ahb_regs.command_guard_rows[2]`` undecided (points.txt), although the remaining miter that
  the check wrote (abc.rest.aig) holds only constant outputs. The rtl check, which compares the same
  netlist with the RTL, passed, with that register, ``core_control.next_guard_rows[2]`` and
  ``stream_in.virtual_row[9]`` resting on its 20,000 random cycles instead of a proof. In both netlists the bit loads window[10] at a START take, and with the
  held set no longer reset its start state is free. The cause of the verdict was not found (see
  "Equivalence of the undecided register" below).

Both open items stand in signoff/pending under ``cfar_eco3``. Goals: cells_moved 0, cells_resized 0,
cells_added 3 and cells_removed 3 (tie and spare cells whose connections changed; base_layers reads
no change), nets_rerouted 70. The run wrote the 16 figures of ``cfar_eco3`` into runs/signoff.csv.
Mutants 26 of 30, control 15 of 20 (runs/mutants.rst), coverage passed.

Not run: the release run (``make signoff`` from an empty build folder) and ``--release``, and a sign-off
run with the corrected ``[frozen]`` layers that passes.

Design-rule check in the ECO stage
----------------------------------

In both markers a branch's pin-access via (with its patch) stood diagonal to a via of held wiring,
8 nm apart. The held route sees held wiring as special wiring, and its checks let corner spacing to it
pass, so ``drt::check_drc`` on the held DEF reads 0 markers where the merged database reads two. A
keep-out created after the pin access changed nothing, because the access points were already chosen.

Since 57957f9 the metal ECO stage of release 1.4 runs flow/metal_eco_check.tcl after each merge. It
runs ``drt::check_drc`` on a 2 um gcell grid over the wired nets' pins with a 5 um margin. A marker
on a wired net becomes a keep-out on its layer (the marker grown by 20 nm), which the next held route
creates before its pin access, up to four rounds. The grid matters: with the grid that the database
keeps from the global route, the same check gave 38 more markers in two rows along a tile edge
(y = 39.87 and 39.888 um) that the 2 um grid does not give. ECO 2 keeps its released path with no
check, and its rebuilt ``eco2.def``, ``eco_hold.def`` and ``handoff.def`` equal the earlier ones byte
for byte. On the development build (``make CONFIG=cfar_eco3 eco3``, 424 s)::

    ECO3 CHECK round 0: 10 markers, 2 of them on the ECO's nets, 8 on nets that it did not wire
    ECO3 CHECK round 0: 2 keep-outs added for the next held route
    ECO3 CHECK round 1: 8 markers, 0 of them on the ECO's nets, 8 on nets that it did not wire

Round 0 is the check failing on the wiring that sign-off failed. The new routes: net196's branch
reaches the tie's pin from M3 at (23.733, 43.389), and ``_01255_``'s A-to-B join lies on the lower
M2 track at y = 42.201. The check-only hold stage and own checks on the new database:

.. list-table::
   :header-rows: 1

   * - figure
     - before (6472156)
     - after (57957f9)
   * - SS func setup
     - +12.59 ps
     - +12.59 ps
   * - FF hold, both modes
     - +6.52 ps
     - +6.52 ps
   * - SS hold
     - +16.73 ps
     - +16.73 ps
   * - held set clock gate enable, FF (eco3-paths)
     - \-
     - setup 1,926.16, hold 92.89 ps

Fanout, scan shift (9 chains), metrics, stage slack, reset-x (IDENT cfa00104), flat timing and
``make eco3-paths`` passed. ``signoff run signoff/cfar_eco3.toml --only routing,frozen`` on this
database (cores 0 to 7, 14:31 to 14:47 UTC) passed frozen (9 of 9) and every routing item; its only
failure was the pending row itself ("nothing fails under the pending row cfar_eco3:routing: remove
the row"), which is removed. A full ``signoff run signoff/cfar_eco3.toml`` (signoff 1.6d, commit
fadcfd8, cores 8 to 14, 16:12 to 16:41 UTC) on the same database then gave::

    SIGNOFF OPEN cfar_eco3 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt,
    levels, faults

with routing 6 of 6, drc 3 of 3 on its sample of 116 of 578 windows, frozen, goals and record passing,
and the same slack as the check-only hold stage.

Markers that follow the check's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight other markers in the region (Metal Spacing and Lef58EolKeepOut on ``net171`` at (15.50,
37.98) on M2 and on ``net4076`` at (37.98, 39.52) on M3) are in the 1.3 hand-off database too. A
``drt::check_drc`` of the whole die gives a different set of markers for each gcell grid that it is
given, and no marker is found on every grid (scratch script, OpenROAD at 8 or 3 threads, session of
2026-12-28 evening):

.. list-table::
   :header-rows: 1

   * - database
     - 1.7 um grid
     - 2 um grid
     - 2.5 um grid
     - 3 um grid
     - in common
   * - 1.4 hand-off (``build/cfar_eco3/handoff.odb``)
     - 136
     - 140
     - 160
     - 145
     - 1.7 with any other: 0; 2 with 2.5: 0; 2 with 3: 120; 2.5 with 3: 18
   * - 1.1 route stage output (``build/cfar/final.odb``)
     - 132
     - 140
     - 165
     - not run
     - 0 between any two

The 140 markers of the 2 um grid are the same 140 in both databases. The routing check of the full
sign-off run above ran ``drt::check_drc`` over the whole 1.4 die in three strips, once with gcells of
17/7 um and once with 3 um (its routing/tile17*.rpt and tile21*.rpt): 145 and 35 markers, none in
common with each other or with any set above, and its report reads "rules pass 0 violations" with an
empty violations.txt. The markers of any one grid are therefore taken as artifacts of the check's
tiling, not as rule violations of the layout; nothing was mended for them. The ECO stage's check
(flow/metal_eco_check.tcl) fails only on markers on the nets that the ECO wired, and the two that it
found in round 0 are the two that sign-off's routing check had found. The sampled part of sign-off is
its DRC deck (116 of the die's 578 windows of 10 um), not its routing check.

Equivalence of the undecided register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cfar_eco3.toml --only equiv`` with signoff 1.6d on the development build of
57957f9 (53 s) gives the same verdict, with all 9963 outputs of the remaining miter (abc.rest.aig) the
constant 0 and abc.cases reading only "# DONE"::

    error registers: 1 of 10376 registers' next states are undecided: ahb_regs.command_guard_rows[2]

Nothing that the check writes decides this point against the design, so the row in signoff/pending
is now a 'tool:' row, and ``make CONFIG=cfar_eco3 equiv-point`` (tests/equiv_point, part of ``make
signoff``) stands in for it. It cuts the synthesised netlist and the hand-off views'
netlist at their flip-flops, clock gates and SRAM outputs, keeps the cone of the register's next state
(next = gate enable ? D : state, with the scan mux and every clock gate on the clock's way), pairs
free inputs by port name and by register name without the mapper's suffix, and proves the two cones
equal with Yosys ``sat`` under scan_en = scan_mode = 0 and the TT Liberty functions. A control pairs
the register with ``command_guard_rows[1]`` of the final netlist and must find a difference. On the
development build::

    cone: 114 cells in the synthesised netlist, 104 in the final one, 57 free inputs (0 only in the
    synthesised cone, 3 only in the final cone)
    next state of ahb_regs.command_guard_rows[2]: equal in both netlists (scan_en = scan_mode = 0)
    control, ahb_regs.command_guard_rows[2] against ahb_regs.command_guard_rows[1] of the final
    netlist: a difference found, as it must be
    EQUIV_POINT PASS: ahb_regs.command_guard_rows[2] (build/cfar_eco3/synth.v against
    build/cfar_eco3/views/cfar.v, 10 s)

Seen failing: against the release 1.3 hand-off netlist (whose held set the bus reset still clears)
the next state reads "different", and with the register as its own control the control reads
"equal, so the proof shows nothing". Both runs end in EQUIV_POINT FAIL.

What sets this bit apart from the 41 other held bits: in both netlists D is 0 whenever the gate's
enable is 1 (a valid START keeps GUARD_ROWS at most 2), so its next state never depends on D. Why the
check calls it undecided was not found, and nothing in the patch or the RTL is changed for it. The
stand-in proves one register's next state only. It does not repeat the other items of equiv, which
pass.
