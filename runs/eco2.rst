ECO 2: DONE_OVERRUN and revision 1.3 on the spares
===================================================

Release 1.3 is a metal-only ECO on the release 1.2 hand-off database. The release 1.1 stages and the
release 1.2 ECO rebuild that database unchanged, and ``make CONFIG=cfar_eco2 eco2`` applies the
netlist patch eco/eco2/spares.tsv to it (flow/eco2.tcl), routes the changed nets by the held-net
method, traces the chain table and compares the DEF with the 1.2 hand-off DEF. The hold ECO stage
then runs in its check-only form, followed by the hand-off stage. The RTL, bench, model, reset
simulation and stage table changes are patches in eco/eco2, applied after those of eco/eco1 to a copy
under build/cfar_eco2/src, and the copy's netlist from the project's synthesis script is
``files.synth`` of ``cfar_eco2``.

The figures below come from the development build on commit 101490b: the ECO stage first run by hand
on the same inputs, then ``make signoff SIGNOFF_FLAGS=--record`` (*Development sign-off* below), whose
ECO stage gave the same result. That run's tree also held the uncommitted record edits and the shared
clock-arrival procedure (tests/sta/arrival.tcl) of the next commit. Reports are in
build/cfar_eco2/reports (not committed).

Spare cells used
----------------

All eight logic cells come from group ``spare_16`` at the AHB registers (14.4, 35.1 um), so the next
group was not needed. The netlist patch gives each pin and its net. The register has only QN, so the
logic takes QN inverted.

.. list-table::
   :header-rows: 1

   * - cell
     - function
   * - ``spare_16_flop_0`` (SDFHx1_ASAP7_75t_L)
     - DONE_OVERRUN. CLK on ``clknet_2_0__leaf_hclk_regs`` (ungated, the leaf of ``map_done``), SE on
       ``net174`` (``scan_en``), SI from ``map_done``'s QN, QN to ``hold11328``, which fed
       ``hit_count[4]``'s SI before
   * - ``spare_16_nor2_0``
     - set: NOR of ``_30550_`` (not ``done_capture``) and ``_30551_`` (``status_write & hwdata[2]``
       or not ``map_done``), both nets of ``map_done``'s next state
   * - ``spare_16_nand2_0``
     - not (``status_write & hwdata[5]``), from ``_30543_`` and ``net42``
   * - ``spare_16_inv_0``
     - QN inverted
   * - ``spare_16_aoi21_0``
     - not (set or (DONE_OVERRUN and no clear))
   * - ``spare_16_nor2_1``
     - next state, with the bus reset ``net5816``, the reset of ``map_done``
   * - ``spare_16_inv_1``, ``spare_16_oai21_0``
     - ``hrdata[5]`` = old term or (``_22766_`` low, the STATUS read select, and DONE_OVERRUN), in front
       of the output buffer ``output143``
   * - ``ahb_regs.revision.pair[0].tie_high``
     - revision bit 0, which moves from the pair's TIELO (now open)

Left in ``spare_16``: ``nand2_1``, ``buf_0``, ``xor2_0`` and ``flop_1``. doc/integration.rst gives the
spares left in the block.

Nets
----

The patch changes 31 pins on 22 nets (reports/eco2_changes.rpt):

.. list-table::
   :header-rows: 1

   * - kind
     - nets
     - wiring
   * - new
     - 9: the overrun logic (6), ``eco2_hrdata_5_`` and its inverted old term, the revision bit's new net
     - routed
   * - lost a pin
     - 4: the tie nets ``spare_16_low`` and ``spare_16_high``, ``map_done``'s QN ``_01319_`` (scan hop),
       the old ``hrdata[5]`` term ``eco1_hrdata_5_``
     - routed again
   * - only gained a pin
     - 8: the hclk leaf, ``scan_en`` (``net174``), the bus reset (``net5816``), ``_30550_``,
       ``_30551_``, ``_30543_``, ``hwdata[5]`` (``net42``), the STATUS read select ``_22766_``
     - old wiring kept, one branch added
   * - removed
     - 1: ``eco1_ahb_regs_revision_pair_0__low``, left with no connection
     - gone

No other net changed: the comparison of the DEF lists no rerouted net, and every net outside the 22
has the text of its 1.2 wiring. The 8 branched nets keep every path of their 1.2 wiring
(``net branched`` in the report means exactly that). Sign-off reads ``nets_rerouted`` 22.

Layers and masks
----------------

The new and removed wiring lies on M2, M3 and M4 with V1, V2 and V3, and the V1 vias' enclosures on
M1, so the ECO changes the masks M1, V1, M2, V2, M3, V3 and M4. V4 to M7, where the block's own wiring
ends, keep the masks of release 1.2, and ``[frozen]`` ``layers`` holds them (V4 to M9). The frozen
check passed on base_layers (no cell or fill changed), pins, outline and the ten layers.

Routing
-------

In the scratch session of the held-net method every net that the ECO does not route is special, with
its wiring as special wires, and only the changed nets are routed (flow/held_nets.py,
flow/held_route.tcl). A net that only gained pins is held with its wiring and all but its new pins,
and a branch net of its own in the scratch DEF joins the new pin to the old pin nearest to it (for the
hclk leaf, ``map_done``'s clock pin). The splice appends the branch's wiring to the net's 1.2 wiring
(``held_nets.py splice --branch``), and flow/held_merge.py writes it into the database.

- Global route of the 13 routed nets and 8 branches, then the detailed router: 9, 1, 1 and 0 markers,
  with a peak of 5.5 GB. No antenna diode: the kit has no antenna rules.
- The first try kept the 8 nets that only gained pins as ordinary routed nets with their wiring. The
  global router gave no guides to nets that had wiring, and the detailed router stayed at 58 markers
  for 11 iterations, 54 of them shorts between those nets' old wires and the keep-out shapes that
  stand beside held clock trunks with a non-default rule. It was stopped, and the branch nets replaced
  that scheme.
- The splice first refused the branched nets, because the DEF writer ends some statements with two
  spaces before the semicolon. The pattern now allows any number.

Timing
------

The hold ECO stage in its check-only form (``CFAR_HOLD_CHECK_ONLY=1``: no swap, a failure on an
endpoint under +6 ps at FF or SS, or on setup under +12 ps at SS in func mode) found nothing to
report. It was seen failing with the margin raised to 7 ps (five old scan hops between 6.52 and
6.96 ps listed) and with the setup floor raised to 13 ps (``setup at SS in functional mode 12.60 ps,
under 13.0 ps``), on copies of the script.

.. list-table:: reports/eco_hold.rpt of build/cfar_eco1 and build/cfar_eco2 (ps)
   :header-rows: 1

   * - mode, corner
     - setup, 1.2
     - setup, 1.3
     - hold, 1.2
     - hold, 1.3
   * - func FF
     - 210.91
     - 210.90
     - 6.52
     - 6.52
   * - func SS
     - 12.60
     - 12.60
     - 16.73
     - 16.73
   * - shift FF
     - 1525.68
     - 1523.28
     - 6.52
     - 6.52
   * - shift SS
     - 1134.48
     - 1129.51
     - 16.73
     - 16.73

The overrun register's paths at SS (setup) and FF (hold), from ``make eco2-paths``
(tests/sta/eco2_paths.tcl, one corner a session on the hand-off SPEF), in ps:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS, func
     - setup SS, shift
     - hold FF, func
     - hold FF, shift
   * - scan hop in, ``map_done`` QN to the register's SI (no cell between)
     - +3,774.6
     - +9,774.6
     - +21.67
     - +21.67
   * - scan hop out, QN through ``hold11328`` to ``hit_count[4]`` SI
     - +3,726.7
     - +9,726.7
     - +24.92
     - +24.92
   * - next state, to D (worst hold from ``hwdata[5]``)
     - +1,842.5
     - +5,219.0
     - +26.86
     - +26.86
   * - every path the register launches
     - +1,924.3
     - +5,724.3
     - +24.92
     - +24.92

Both new hops hold with more than 15 ps over the +6 ps margin, so no spare buffer was needed. The
register's read path to ``hrdata[5]`` has +123.9 ps of hold at SS and +59.9 ps at FF.

The hclk leaf (``make eco2-paths``, tests/clocks/leaf_skew.tcl, midpoint of early and late arrival):

.. list-table::
   :header-rows: 1

   * - corner
     - 1.2: 8 pins
     - 1.3: 9 pins
   * - SS
     - 138.60 to 138.94 ps, skew 0.34 ps
     - 139.63 to 140.61 ps, skew 0.99 ps
   * - FF
     - 81.00 to 81.37 ps, skew 0.37 ps
     - 81.51 to 82.51 ps, skew 1.00 ps

The branch adds about 1 ps of arrival to the leaf's pins. No path through them is among the worst.

The early frozen and goals run
------------------------------

A database with only the revision move (tests/cases/eco2_tie_only.tsv, routed the same way) was judged
with ``signoff run signoff/cfar_eco2.toml -D layout=build/cfar_eco2/tie_only --only frozen,goals``::

    PASS  frozen       3 of 3 items passed, 149 s
            pass base_layers: 0 changes
    note: cells_added = 1, with no bound
    note: cells_removed = 1, with no bound
    note: nets_rerouted = 2, with no bound

The command counts the TIEHI that gains its first connection as a cell added and the TIELO that
loses its last as a cell removed, while base_layers reads no change, as the review expected. The goals
on bench and die figures had nothing to read in that run (their checks were left out). The revision
move alone was routed on V1, M2, V2 and M3. The full ECO gives the same 1 and 1.

What failed on the way
----------------------

- The first held-net route (above) and the splice's pattern.
- ``make eco2-paths`` first stopped in shift mode with no setup path through ``hold11328``: the kit's
  clock gate condition leaves gated registers unclocked under ``scan_en``. It now reads the run-time
  copies of the sequential libraries, as the hold ECO stage does.
- The first ``make signoff`` of the new schedule waited for ever on its own memory sampler and was
  stopped after 10 minutes.

Development sign-off
--------------------

``make signoff SIGNOFF_FLAGS=--record`` ran the new schedule (flow/signoff.sh) on this build from
12:06 to 14:56. The stages of release 1.1 through routing were up to date. The hold ECO stage of both
earlier configurations ran again, since its script changed, and gave the same databases, and the
release 1.2 ECO stage ran again because flow/compare_def.py, one of its inputs, changed; its eco1.def
equals that of the release 1.2 run byte for byte. Every step passed:

.. list-table:: build/schedule/schedule.log
   :header-rows: 1

   * - cores 0 to 7
     - cores 8 to 14
   * - 12:06 to 12:17 hold ECO stage, views of ``cfar``
     -
   * - 12:17 to 13:12 release 1.2 ECO stage (detailed route)
     - 12:17 to 12:31 own checks of ``cfar`` that need no sign-off output
   * - 13:12 to 13:18 hold ECO, hand-off and views of ``cfar_eco1``; 13:18 to 13:28 ECO 2 stage (196 s),
       check-only hold stage (283 s), hand-off and views of ``cfar_eco2``; 13:28 to 13:41 its own checks
     - 13:12 to 13:44 ``signoff run`` of ``cfar``, SIGNOFF PASS (28 passed); 13:44 to 13:50 readback and
       port slack
   * - (idle, waiting for the ``cfar_eco1`` sign-off run to end)
     - 13:50 to 14:23 ``signoff run`` of ``cfar_eco1``, SIGNOFF PASS (29 passed)
   * - 14:23 to 14:52 ``signoff run`` of ``cfar_eco2``, SIGNOFF PASS (29 passed; not applicable
       antenna, rebuilt, levels, faults, record); 14:52 to 14:56 readback and port slack
     - 14:23 to 14:43 own checks of ``cfar_eco1``

The used memory of the machine peaked at 32.0 GB at 12:55, during the release 1.2 ECO's detailed
route, with a CI run of the project on cores 8 to 14 beside it (12:50 to 13:08), which is outside the
schedule. A sign-off run alone on cores 8 to 14 peaked at 20.2 GB. The waiting on the main cores came
from serializing the sign-off runs so that their --record writes could not meet. The command takes a
lock on runs/signoff.csv for that write, so the schedule now lets two sign-off runs overlap
(2 x 20 GB). That version of flow/signoff.sh ran in the release 1.3 run (runs/release_1_3.rst).

--record added the 16 rows of ``cfar_eco2`` to runs/signoff.csv and left those of ``cfar`` and
``cfar_eco1`` unchanged. Every own check passed on ``cfar_eco2``: fanout on the 1.1 cloned and the 1.3
hand-off databases, scan shift through the nine chains (chain 8 with 149 flops), SLVT share 6.1% of
53,198 cells, utilization 52.0% routed, stage slack (35 spare flops with a tied clock counted apart),
the four-state reset simulation (``STATUS 00000000 after reset, IDENT cfa00103``), readback in 12
mode, corner and check combinations within 0.33 ps, flat timing in both modes (hold difference 0.00 ps
at SS and -0.01 ps at FF), and port slack. The port groups moved from release 1.2 by at most 0.6 ps,
but for the AHB outputs' setup (+1,569.8 to +1,565.0 ps at SS, through ``hrdata[0]``, the moved
revision bit).

``signoff run signoff/cfar_eco2.toml --release -j 8`` on the same development build, after the
schedule, gave ``SIGNOFF PASS cfar_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
(the record check among the passed, against the rows that --record wrote).

The release 1.3 run (runs/release_1_3.rst), from an empty build folder at commit 89a789c, wrote the
same ECO, held-net, hold-ECO and hand-off DEF, chain table and net lists as this development build,
byte for byte, and ``make eco2-paths`` on its database printed the same path and leaf tables.

Not run
-------

- The DRC deck ran on sign-off's sample of 116 of the 578 windows.
- No mutant of the draw lies in the overrun logic; six hand edits of a scratch copy stand in
  (runs/mutants.rst).
