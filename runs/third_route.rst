Third route, with the ECO in the routing session
================================================

This run takes commit 27aff07 (the RTL of 32dae35, with merged registers written once) from synthesis
to a filled, routed database: ``make route`` on cores 0 to 7, 8 threads. The clock-tree stage ran
for 8 minutes and the route stage, ECO included, for 118 minutes (peak 25.8 GB). ``make signoff``
then ran on it from a fresh clone of commit 135b7fa, whose stages were all up to date by content
(runs/signoff_run.rst).

Clock tree
----------

From ``build/cfar/logs/cts.log``, SS with placement parasitics::

    TREE clk_core clock pin slew 258.3 ps at bank_read_mux.above[127]$_DFF_P_/CLK
    LEAF clknet_4_7_0_clk_core_regs: 1 flops beside other loads to a buffer at (98.7, 133.0)
    LEAF 27 leaf nets split in a second round
    PORTS 9 late port registers, worst +54.3 ps, centre (37.6, 149.6)
    PORTS port_clock_buffer fed from clknet_2_1_0_clk_core_regs: worst -14.1 ps, was +54.3 ps
    SKEW 80 registers capture later
    SHIFT hold before repair
    worst slack min -53.57
    SHIFT hold after repair
    worst slack min 9.83

The tree builder left one flop on a level-four net with 258 ps of slew; repair_clock_nets and the
leaf splits brought every clock pin to 60 ps or less at this estimate. After the first repair round
the input paths from ``s_axis_tuser`` still missed by 32.5 ps, and 80 of their registers got one more
clock buffer (runs/input_path.rst).

Routing and ECO
---------------

.. list-table::
   :header-rows: 1

   * - point in the run
     - setup WNS / TNS at SS (ps)
     - hold WNS (ps)
   * - after the tree, placement parasitics
     - -1.2 / -2.6
     - +6.1
   * - global route, before repair
     - -38.0 / -2,684
     - -25.6
   * - after repair on global routes
     - -36.6 / -1,661
     - +5.0
   * - detailed route, extracted, before the ECO
     - -15.4 / -48.3
     - -8.3
   * - after the ECO, extracted
     - +4.5 / 0
     - +3.0

Detailed routing converged to no violation in 14 iterations (22,017 markers after the first). The ECO
found 3 nets over the slew limit, 11 setup and 56 hold endpoints::

    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 18 hold buffers.
    ECO 137 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

Although buffer removal, gate cloning and pin swaps were switched off, the setup repair reported 3
removed buffers, 3 cloned gates and 9 pin swaps. The router's incremental pass took 36 minutes, much
longer than its share of nets suggests. Fill placed 608,578 cells.

The flow's own report after routing still shows two misses of the clocks check: the head register's
gated groups reached 112.9 ps of clock-pin slew at SS, on leaf nets of five flops 45 um from their
buffer that the placement estimate had put under 60 ps, and the capturing registers of the input
paths, moved by the useful skew, sit +41.7 ps from the mean.
