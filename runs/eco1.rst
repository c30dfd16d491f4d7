ECO 1: identification register and spare cells
==============================================

Release 1.2 is an all-layer ECO on the release 1.1 hand-off database. The frozen stages rebuild that
database (configuration ``cfar``), and ``make CONFIG=cfar_eco1 handoff`` then runs the ECO stage
(flow/eco1.tcl), the hold ECO stage again and the hand-off stage on it. The RTL, bench and reset
simulation changes are patches in eco/eco1, applied to a copy under build/cfar_eco1/src by
``make eco1-sources``. The copy is synthesized with the project's synthesis script, and that netlist is
``files.synth`` of ``cfar_eco1``.

The figures below come from the ECO stage run at commit b6dd1cc on the release 1.1 database of this
session's build (the same stages and inputs as commit 5d793c1; the hold ECO stage was rerun and gave
eco_hold.odb unchanged). Reports are in build/cfar_eco1/reports (not committed).

What the ECO changes
--------------------

- The cone above the kept cut ``ahb_regs.base_read_data`` is copied from the resynthesized netlist
  (flow/eco1_cone.py). 24 of the 32 ``hrdata`` bits change (the 16 revision bits and the 8 ones of the
  design code 0xCFA0). The other 8 are only buffered from the cut in that netlist and are left as
  they are. The cone is 44 gates, and the new register ``ahb_regs.data_select[6]`` keeps its name.
  Its leaves in the database are the 24 nets that fed the ``hrdata`` output buffers, the QN of
  ``data_valid``, ``data_write`` and ``bus_reset_sync.stage_second``, and the ``haddr``, ``hready``,
  ``hresetn`` and ``scan_mode`` inputs. The 1.1 read mux stays in place and no 1.1 cell is removed.
- ``data_select[6]`` is an SDFHx1_ASAP7_75t_L on the hclk leaf of ``data_select[5]``
  (clknet_2_0__leaf_hclk_regs) and right after it on chain 8. Its SI takes ``data_select[5]``'s QN,
  and its QN takes over the hold buffer hold13680 that fed ``data_select[2]``'s SI.
- All 16 revision tie pairs are made by the script, with the names of the RTL, after the netlist is
  copied, and are dont_touch.
- 18 spare groups of 14 cells (doc/integration.rst gives contents, grid and count).
- Fill is removed, each new cell goes to the free sites nearest its target with every 1.1 cell in
  place (no detailed placer), fill is placed again, and the changed nets lose their wires.

.. list-table:: Cells added (reports/eco1_cells.rpt)
   :header-rows: 1

   * - kind
     - cells
   * - copied cone (AO21x1 16, OR2x2 9, BUFx2 5, INVx1 4, NAND2x1 2, AND2x2, NOR2x1, OA21x2, OAI21x1,
       OAI22x1, OR3x1, OR4x1, OR5x1 one each)
     - 44
   * - ``data_select[6]`` (SDFHx1_ASAP7_75t_L)
     - 1
   * - revision ties (TIEHIx1 and TIELOx1 _ASAP7_75t_R), 16 with open outputs
     - 32
   * - spare groups, 31.2 um2 in all
     - 252
   * - total
     - 329

Routing
-------

The ECO changed the pins of 140 nets: 97 new (cone, revision bits, spare ties) and 43 existing
(the 24 nets at the output buffers, the cone's leaves, the hclk leaf, ``scan_en``'s net to the
flop and ``data_select[5]``'s QN).

Held-net method first. In a scratch session every other wired net was made special, with its wiring
as special wires, and only the 140 nets were routed (flow/held_nets.py, flow/held_route.tcl, an
early version without the global router's obstructions). The detailed router went 176, 57, 43, 34,
29, 29, 12 and then stayed at 12 to 15 markers for six more iterations. All were shorts on M2 and M3
where a new net met a held net at a new cell's pin, which the router cannot move (for example
``_06650_`` against ``spare_10_high``), and one was between two held nets (net4158 and net144). It was
stopped after 36 minutes. On a test case of 29 nets the final version of the scripts routed clean
with every held net unchanged, but a clock trunk with the double-spacing rule could not be routed.
The method stays in the flow as ``ECO1_ROUTE=held`` and was not run again on the ECO.

Incremental route in the ECO's own session, the stage's default (``ECO1_ROUTE=incremental``): global
route from ``-start_incremental`` before the first edit, then detailed route. The first try was killed
by the kernel when it ran beside the sign-off command and a scratch route (27 GB, out of memory). The
stage's run:

- The router stopped after 10 minutes on a pin that the ECO did not touch, as in release 1.1::

    [ERROR DRT-1231] Pin window_unit.hit_lane\[1\].training_sum\[21\]$_DFF_P_/SE does not have access point

  The stage destroyed that net's wires (net13981) and routed again.
- Markers after each iteration: 592, 429, 431, 37, 4, 4, 0, in 41 minutes (peak 26.3 GB). No antenna
  violation. The stage took 57 minutes.
- The comparison with the 1.1 hand-off DEF (reports/eco1_changes.rpt): 329 new cells, no 1.1 cell
  moved, removed or resized, 97 new and 43 reconnected nets, and 301 other nets with new wires. 97 of
  those are clock nets, among them the gated trunks of ``ahb_regs`` and ``bank_read_mux``, which the
  router rerouted on its own. Fill changed in 7,822 removed and 6,596 new cells, and 6,828 fill cells
  took another flavour.

Timing
------

The hold ECO stage ran again on the routed ECO database and found no endpoint under +6 ps, so it
swapped nothing (reports/eco_hold.rpt of build/cfar_eco1, in ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.1
     - setup, ECO
     - hold, 1.1
     - hold, ECO
   * - func FF
     - 211.9
     - 210.9
     - 7.22
     - 6.52
   * - func SS
     - 13.56
     - 12.60
     - 15.28
     - 16.73
   * - shift FF
     - 1542.8
     - 1525.7
     - 7.22
     - 6.52
   * - shift SS
     - 1166.0
     - 1134.5
     - 15.28
     - 16.73

The thinnest FF hold path is now an old scan hop (``table_builder.table_word[41]`` QN into
``bank_read_mux.row_outer_early[42]`` SI, +6.52 ps), and setup at SS lost 0.96 ps, both from the
rerouted clock nets. Setup is still above the ECO's +12 ps and hold above +6 ps.

The two new scan hops at FF, from the same tables with the list margin at 60 ps:

.. list-table::
   :header-rows: 1

   * - hop
     - func
     - shift
   * - ``data_select[5]`` QN to ``data_select[6]`` SI (no cell between)
     - +19.61
     - +19.61
   * - ``data_select[6]`` QN through hold13680 to ``data_select[2]`` SI
     - +38.04
     - +38.04

``data_select[6]``'s D pin from ``hready`` has +10.69 ps at FF in both modes.

Checks of the ECO itself
------------------------

- Chain table traced from the ECO database (flow/chain_table.py): chains 0 to 7 as in 1.1, chain 8
  148 flops, 36 spare flops on no chain. The scan shift simulation of the ECO netlist with the 1.1
  table fails, as it should::

    FAIL the chain table lists 10362 flops, the netlist holds 10399

  On the 1.1 database the traced table has the same members per chain as the clone stage's table,
  but another order inside the chains (the clone stage's positions are not exact). Only the lengths
  are used.
- 32 revision ties, 16 with open outputs, and all 252 spare cells dont_touch, read from the hand-off
  database.

Sign-off of cfar_eco1
---------------------

``make CONFIG=cfar_eco1 signoff-config`` on the same build wrote the GDS and views from the ECO's
hand-off database and ran ``signoff run signoff/cfar_eco1.toml``. Every check passed but ``record``,
because runs/signoff.csv had no row for ``cfar_eco1`` yet::

    SIGNOFF FAIL cfar_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cfar_eco1: run once with --record, and commit it

Figures of that run beside release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - ECO
   * - setup at SS, func (ns)
     - 0.013557
     - 0.012597
   * - hold at FF, func and shift (ns)
     - 0.007218
     - 0.006516
   * - hold at SS / TT (ns)
     - 0.0153 / 0.0101
     - 0.016728 / 0.010795
   * - frozen: placement, pins, outline
     - n/a
     - 0 changes each
   * - cells_added, cells_removed, cells_moved, nets_rerouted
     - n/a
     - 313, 0, 0, 439
   * - placed cells, cell area (um2)
     - 52,869, 8,537.7
     - 53,198, 8,574.4
   * - IR drop VDD / VSS (%)
     - 0.81 / 0.96
     - 0.81 / 0.96
   * - power (mW, TT)
     - 106.9
     - 106.9
   * - clock-pin slew at TT (ps)
     - 39.2
     - 39.2

Sign-off's cells_added counts 313 of the 329 new cells. The 16 it leaves out are the 16 new cells
with no connected pin: in the netlist that the frozen check wrote (frozen/final.v of the ``--record``
run) exactly 14 TIEHIx1 and 2 TIELOx1 of the new cells have an empty port list, the revision ties
whose outputs are open (revision bits 0x0102 use 2 TIEHI and 14 TIELO). How the command counts was
not read; the match is by count and cell kind. Its nets_rerouted of 439 is close to the DEF comparison's 97 new, 43
reconnected and 301 rerouted nets (441, and the same 441 from the frozen check's own start and final
DEF). One of the 441, ``bank_read_mux.next_outer_early[117]``, has the same routed segments in both
DEF in another order, which a comparison of the text counts and one of the geometry does not. The
second net was not found. The full run was repeated
on the same build with ``--record`` (``--out build/signoff/cfar_eco1_record``), which wrote the
``cfar_eco1`` rows of runs/signoff.csv with the figures above and gave::

    SIGNOFF PASS cfar_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks on the ECO database
------------------------------

The same ``make CONFIG=cfar_eco1 signoff-config`` ran every own check after the command:

- fanout (1.1 cloned database and ECO hand-off), scan shift through all nine chains with the ECO's
  chain table (chain 8: 148 flops), SLVT share (6.1% of 53,198 cells) and routed utilization (52.0%
  of the L core), the four-state reset simulation on the patched sources (IDENT reads cfa00102),
  readback of the plain SDC in 12 mode and corner combinations (within 0.33 ps of sign-off), flat
  timing in both modes (runs/flat_timing.rst) and the port-group slack at SS and FF passed.
- The stage slack check failed::

    FAIL register spare_00_flop_0 matches no stage
    STAGE SLACK FAIL: 36 registers match no stage

  The spare flops belong to no pipeline stage. The check now leaves out flops whose clock pin a TIELO
  drives and prints their count, and ``make CONFIG=cfar_eco1 stage-slack`` then passed on the same
  database. A flop that no clock reaches for another reason still fails it.

Release 1.1 in the same session
-------------------------------

``make CONFIG=cfar signoff-config`` ran on the release 1.1 build with the changed scripts (the hold
ECO stage rerun gave the same eco_hold.odb, so the hand-off stage stayed up to date). Every own check
passed. The command passed every check but ``routing``, whose router was killed by the kernel for
memory while the ECO's detailed route ran beside it. ``signoff run signoff/cfar.toml --only routing``
then passed (6 of 6 items) on the same build.

What was not done
-----------------

- The held-net method on the ECO, beyond the stopped early run.
- The 301 rerouted nets were not traced one by one to the lost setup.
- The release run of 1.2, one ``make signoff`` from a clean checkout with an empty build folder, and
  ``signoff run --release`` on both configurations.
