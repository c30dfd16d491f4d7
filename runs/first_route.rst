Clock tree and first detailed route
===================================

``make gds`` continues from the placed database: register cloning, the clock tree with repair, global
and detailed routing, fill and the GDS. These runs are the first pass of that chain. No sign-off run
has been made on their result yet.

Clock tree
----------

The SRAM clock pins are taken off clk_core before ``clock_tree_synthesis`` and each SRAM is given its
own BUFx12 fed from the register tree afterwards, because the tree builder would otherwise put them on
a macro tree of their own. The tree uses BUFx12 LVT buffers with clock wires estimated on M5. Setup
and hold are repaired at SS and FF with ``scan_en`` freed for hold, in two rounds, because one round
followed by legalization lost 23 ps of setup.

From ``build/cfar/logs/cts.log`` of the run on the cloned database (placement parasitics, SS for setup,
both corners for hold)::

    TREE clk_core registers 10229 arrival min 352.5 mean 392.4 max 466.5 ps
    TREE clk_core clock pin slew 84.0 ps at bank_read_mux.output_register[3].word_register[111]$_DFF_P_/CLK
    PORTS clk_core slow +59.3 ps bank_ring.write_bank_2[9]$_SDFF_PP0_
    worst slack max 9.60
    worst slack min 6.27

.. list-table::
   :header-rows: 1

   * - figure
     - clk_core
     - hclk
   * - register arrival at SS, min / mean / max (ps)
     - 352 / 392 / 466
     - 152 / 164 / 168
   * - worst clock-pin slew at SS (ps)
     - 84.0
     - 17.4
   * - register on a port path, furthest from the mean (ps)
     - +59.3
     - -8.6
   * - setup WNS / TNS at SS (ps)
     - +9.6 / 0
     - (included)
   * - worst hold (ps)
     - +6.3
     - (included)

Two misses show here already. The clock-pin slew of the 128-flop gated groups (bank output registers,
head register) is above signoff's 60 ps at typical, and the registers beside the SRAMs on port paths
(``write_bank_2``, ``write_index``, ``beat_index``) arrive about 59 ps after the mean, above the 30 ps
aimed at then. Both come from the gated leaves near the SRAM row; splitting those leaf nets after the tree is
the next change to try. A trial with ``-sink_clustering_size 12 -sink_clustering_max_diameter 20``
made the tree much worse (344 ps of arrival at SS) and was dropped.

First detailed route
--------------------

The first route ran on the tree built from the placed database before cloning:

- global route: 0 overflow, 15.3% usage (M2 22%, M3 23%), adjustment 0.25 on M2 to M7
- after repair on global routes: setup +0.5 ps, hold -10.1 ps at FF on scan-input paths
- detailed route on 8 threads: 74.5 minutes, 23.9 GB at peak, violations 19,280, 3,070, 2,469, 142, 43,
  29, 8, then 2 from iteration 5 to 64
- the two markers left are M2 spacing of ``s_axis_tdata[62]`` against the obstruction at the notch
  edge (x = 198.28 um)

The stage then stopped at fill::

    [ERROR DPL-0050] No fillers found for RVTN.

Rows take the filler of the Vt beside them, and only LVT fill had been given. The routing was lost with
it, because the stage saved nothing between routing and fill. The stage now writes ``routed.odb`` right
after detailed routing and gives fill of every Vt. The fill fix was checked on the clock-tree database
(626,948 fillers, ``check_placement`` clean).

Second route
------------

The rerun went through cloning, the tree, routing, fill and the GDS (``make gds``, 72 minutes for the
route stage on 8 threads). Detailed routing converged to no violation::

    [INFO DRT-0199]   Number of violations = 21473.   (then 3940, 3328, 251, 49, 6)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 613547 filler instances.
    Design area 22563 um^2 43% utilization.

Timing after routing, from the SPEF that ``route.tcl`` extracts with OpenROAD's own rules (both corners
loaded, SS for setup)::

    TIMING after routing
    worst slack max -27.91
    tns max -104.38
    worst slack min -3.50
    TREE clk_core clock pin slew 72.8 ps at table_builder.head[3].word_register[91]$_DFF_P_/CLK
    PORTS clk_core slow +64.4 ps bank_ring.write_bank_2[9]$_SDFF_PP0_

.. list-table::
   :header-rows: 1

   * - figure
     - after repair on global routes
     - routed
   * - setup WNS / TNS at SS (ps)
     - -5.8 / -18.5
     - -27.9 / -104.4
   * - worst hold (ps)
     - -2.9
     - -3.5
   * - router violations
     - n/a
     - 0
   * - cell area with taps (um2), utilization of the L core
     - n/a
     - 8,518, 54.3%

The worst setup paths end at the copies that cloning made of the corner tap selects
(``corner_tap[3].tap_lane[1].tap_half[1].select[10]`` copies 2 to 4), whose D nets now run to clusters
across the corner unit; the table builder's S(w) = R + above misses by 4.3 ps.
The per-stage table of this route was not kept, since the stage slack table now holds the latest
layout's. Hold misses by 3.5 ps on scan-input paths. The next
round is an ECO on this database (setup repair of the select copies, hold on the SI paths), together
with the clock-pin slew and port-register arrival fixes above.

Not run yet: ``signoff run`` on this database (timing with its own extraction, routing, power, IR
drop, DRC, LVS and the rest), and the hand-off views from it.
