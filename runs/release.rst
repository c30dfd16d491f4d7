Release 1.0 run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 8427665 whose build folder was
empty, on cores 0 to 7 (``BACKEND_CPUS=0-7``, 8 threads). It built every stage from synthesis to the
hand-off views, ran the sign-off command and then every own check. It took 2 hours 47 minutes:

=================================  ========
stage                              time
=================================  ========
synthesis                          103 s
floorplan to detailed placement    180 s
register cloning                   60 s
clock tree                         509 s
route, ECO and fill                6,719 s
hand-off database, GDS, views      359 s
sign-off command                   1,497 s
own checks                         about 17 minutes
=================================  ========

Peak memory was 26.7 GB, in detailed routing. The verdict::

    SIGNOFF PASS cfar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads N/A in a clone, and ``signoff lock`` passes in the project's own checkout. The
record check is N/A because ``--record`` wrote the figures, and they equal the committed
runs/signoff.csv. The own checks, as printed (fanout on the cloned, then on the hand-off database)::

    FANOUT PASS: no datapath flop drives more than 24 sinks
    FANOUT PASS: no datapath flop drives more than 24 sinks
    SCAN SHIFT PASS: 0 of 9 chains failed
    PASS utilization after routing: 52.0% of the L core (22768 of 43822 um2: cells 8538, taps 185, macros 14045), aim 52 +- 2
    PASS SLVT share: 6.2% of 52869 cells, limit 35%
    STAGE SLACK PASS: every register placed in a stage
    RESET_X PASS: control outputs known from 28.2 ns to 2243.6 ns
    READBACK func  FF hold       4.269 ps, sign-off      4.269 ps, difference   -0.000 ps (limit 20.0): pass

The readback passed in all 12 mode, corner and check combinations, within 2.3 ps of sign-off.

The release build repeats the frozen-outline build exactly. Its placed DEF, final DEF and hand-off
DEF equal those of runs/frozen_route.rst byte for byte, its SPEF files differ only in the date line,
and the ECO's netlist comparison is the same file. Every figure of that record therefore holds for the
release, and the figures below were read again from this run.

Release bars
------------

``signoff run signoff/cfar.toml --release -j 8 --out build/signoff/release`` then ran on the same
build::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfar: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 1,488 s. The record check compared the run's figures with the committed runs/signoff.csv and
passed. No check failed under the release bars, and the one row of signoff/pending (``full_scan``) is a
project row that sign-off does not judge. The DRC deck ran on 116 of the die's 578 windows in both
runs, the sample that sign-off draws. The other windows were not checked.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - release run
   * - setup, SS
     - +13.6 ps in func (``corner_unit.corner_tap[2].select[14]`` copy 2), +1.17 ns in shift
   * - hold
     - +4.3 ps at FF, +15.3 ps at SS, +10.1 ps at TT, in both modes
   * - recovery, SS
     - +906 ps (``bus_core_reset_sync.stage_second`` from ``rst_core_n``)
   * - clock-pin slew, TT
     - 39.2 ps
   * - port registers against the mean arrival
     - 36.7 ps from the mean at SS in func (limit 50), none of 226 registers over. In shift, 128.7 ps
       (limit 500)
   * - static IR drop
     - 0.81% VDD, 0.96% VSS
   * - power, bench workload, TT
     - 106.9 mW (SRAMs 69.0 mW, estimated)
   * - cells
     - 52,869 after routing (6.2% SLVT), 44,075 after synthesis
   * - die and utilization
     - 57,501 um2, 49.2% of the L core at the floorplan and 52.0% after routing
   * - mutants and coverage
     - 28 of 30, control 14 of 20, 100% of lines and branches
   * - bench
     - latency 14 on every mask beat, 131,092 cycles per 512-row map

Register cloning found 159 datapath flops over 24 sinks on the placed database and added 506 copies.
The largest was ``window_unit.hit_lane[0].scale_low[15]`` with 342 sinks by the fanout check (341 of
them in the clone stage's clusters). After cloning, and on the hand-off database, the largest datapath
fanout is 24 sinks (``scale_low[15]`` copy 3).

The clock report (``make clock-report``) and the port-group report (``make port-slack``) were run on
the release build after ``make signoff`` and gave the tables of doc/integration.rst unchanged:

=========  ======  =====  =====  =====  =====  =========
clock      corner  min    mean   max    skew   port slew
=========  ======  =====  =====  =====  =====  =========
clk_core   SS      306.9  351.4  483.0  176.2  45.9
clk_core   FF      183.0  211.7  314.0  131.0  22.1
hclk       SS      136.9  147.3  152.4  15.5   31.2
hclk       FF      80.0   84.2   87.2   7.2    15.4
=========  ======  =====  =====  =====  =====  =========

The stage slack table was made again on the release build with the script's corrected read order
(runs/stage_slack.rst).

Not run
-------

- A second ECO round for the +5 ps hold aim at FF (reached +4.3 ps). The cause, the repair judging hold
  on estimated parasitics of nets that it did not change, is given in runs/frozen_route.rst.
- Flat timing with a top level, port groups in shift mode or at TT, capture patterns for scan.
