Release 1.2 run
===============

The run started in a fresh clone of commit 306430d with an empty build folder, on cores 0 to 7
(``BACKEND_CPUS=0-7``, 8 threads), as one ``make signoff SIGNOFF_FLAGS=--record``, from 04:07 to
09:46 UTC (5 h 39 min). That one command built release 1.1 from the RTL (configuration ``cfar``), ran the sign-off
command and every own check on it, then applied the ECO's patches to a copy, synthesized it, ran the
ECO stage, the hold ECO stage and the hand-off stage on the 1.1 database (configuration
``cfar_eco1``), and ran the sign-off command and every own check on that. Nothing was stopped,
restarted or fast-forwarded. The clone stood beside the project's checkout, so the lock check could
run in it. Beside it ran only the two ``--release`` runs below, one CI run on cores 8 to 14 (04:10 to
04:25, from the floorplan into the clock tree) and small one-core scripts that read
finished files.

=========================================  ========
stage                                      time
=========================================  ========
synthesis                                  153 s
floorplan to detailed placement            237 s
register cloning                           64 s
clock tree                                 662 s
route, ECO and fill                        8,721 s
hold ECO                                   625 s
hand-off database, GDS, views              505 s
sign-off command, ``cfar``                 1,825 s
own checks, ``cfar``                       about 18 minutes
ECO sources and synthesis                  110 s
ECO stage                                  2,584 s
hold ECO, hand-off, GDS, views (ECO)       717 s
sign-off command, ``cfar_eco1``            1,771 s
own checks, ``cfar_eco1``                  about 21 minutes
=========================================  ========

The route stage took 8,721 s against 6,805 s in the release 1.1 run (*Route stage time* below). Its
output is the same: the placed, final, hold-ECO and hand-off DEF of ``cfar`` equal
those of the development build of release 1.2 (and so those of release 1.1) byte for byte.
The ECO stage, the hold ECO stage and the hand-off stage of ``cfar_eco1`` gave eco1.def,
eco_hold.def, handoff.def and the chain table equal to those of the development build of release 1.2
(commit b6dd1cc, runs/eco1.rst) byte for byte, so the ECO's figures there hold for this run, and the
layout picture drawn from this run's ECO database equals runs/eco1.png.

Verdicts::

    SIGNOFF PASS cfar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfar_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable under ``--record``, which writes runs/signoff.csv instead.
``--record`` left runs/signoff.csv unchanged on both configurations: every figure that it keeps
equals that of the release 1.1 run (``cfar``) and of the development build's run (``cfar_eco1``).
The lock check passed in both runs (the clone stood beside the locked limits), which it could not in
the clones of the release 1.0 and 1.1 runs.

Route stage time
----------------

The route stage of ``cfar`` took 8,721 s here and 6,805 s in the release 1.1 run. The two stage logs
(build/cfar/logs/route.log of each build) hold the same 2,762 lines apart from times and memory
figures, with the same violation count after every router iteration, the same ECO (222 cells, 1,124
nets routed again) and the same fill. Both sessions ran 8 threads (``Using 8 thread(s)``, set by
NUM_CORES). The CPU set is printed in neither log, and both records give ``BACKEND_CPUS=0-7``.

The rows marked (files) come from the modification times of the stage's reports and outputs, less the
router's steps in the same interval. The other rows are the router's own elapsed times.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1
     - release 1.2
   * - pin access before global routing
     - 155 s
     - 200 s
   * - global routing
     - 71 s
     - 84 s
   * - repair on global routes, incremental global routing, antennas (files)
     - 328 s
     - 313 s
   * - pin access and track assignment
     - 196 s
     - 206 s
   * - detailed route, iterations 0 to 4
     - 1,092, 1,164, 830, 488, 173 s
     - 1,357, 1,307, 1,000, 616, 202 s
   * - detailed route in all (processor time)
     - 3,756 s (27,988 s)
     - 4,490 s (33,322 s)
   * - extraction, timing and repair of the ECO (files)
     - 209 s
     - 259 s
   * - ECO pin access and track assignment
     - 201 s
     - 286 s
   * - ECO detailed route, iterations 0 to 3
     - 784, 724, 162, 91 s
     - 1,174, 1,127, 261, 143 s
   * - ECO detailed route in all (processor time)
     - 1,764 s (13,013 s)
     - 2,708 s (19,573 s)
   * - fill, final extraction and reports (files)
     - 125 s
     - 175 s
   * - route stage
     - 6,805 s
     - 8,721 s

Of the 1,916 s, the first detailed route took 734 s more and the ECO's detailed route 944 s more.
Pin access and track assignment took 140 s more, global routing 13 s and extraction, timing and fill
100 s, while the repair on global routes took 15 s less. The router kept its threads about equally
busy in both runs (7.45 and 7.42 processor seconds per second in the first detailed route, 7.38 and
7.23 in the ECO's), and its processor time rose with its elapsed time, by 19% and 50%. The threads were
therefore not waiting for cores, and each needed more processor time for the same work::

    1.1  [INFO DRT-0267] cpu time = 07:46:28, elapsed time = 01:02:36, memory = 22084.76 (MB), peak = 25571.88 (MB)
    1.2  [INFO DRT-0267] cpu time = 09:15:22, elapsed time = 01:14:50, memory = 22524.66 (MB), peak = 25768.47 (MB)
    1.1  [INFO DRT-0267] cpu time = 03:36:53, elapsed time = 00:29:24, memory = 23659.36 (MB), peak = 26757.74 (MB)
    1.2  [INFO DRT-0267] cpu time = 05:26:13, elapsed time = 00:45:08, memory = 23886.07 (MB), peak = 26488.48 (MB)

Nothing that the machine records ran beside the route. /var/cache/rel12-mem.log gives the memory in
use and the three largest processes every 30 s. From 04:26:16 to 06:51:26 these were the route's
OpenROAD session, the two extraction sessions that the stage starts itself (05:54 and 06:49), the
machine's process_api and a 4.4 MB shell, so no other process larger than 4.4 MB ran. Memory in use
peaked at 27,089 MB of 47 GB, and the router's peaks were within about 1% of those of 1.1. The CI run
began at 04:10:05 and ended at 04:25:12 (``real 15m8.094s`` in its log), 53 s before the route started
at 04:26:05. The two ``--release`` runs began at 07:41 and 09:27.

The run was slower outside the route too. Synthesis took 153 s against 121 s before the CI run began,
with nothing beside it in the samples, and after the route the hold ECO took 625 s against 500 s and
the hand-off, GDS and views 505 s against 417 s, also alone. The logs show where the route's time
went, in the router's threads, but not why each needed more processor time for the same work. The
cause lies below the processes that the machine records (for example the speed that the virtual
machine's processors were given over those hours) and stays unexplained.

What ran beside the release 1.1 route is known only from file times. Between 15:00 and 20:00 on that
day no file outside the 1.1 clone and its build folder was written, and no memory samples were kept.
Neither run left a record of the processors' speed or of the host's load.

Own checks
----------

Both configurations passed every own check (``cfar: PASS`` and ``cfar_eco1: PASS`` at the end of
each part). As printed for ``cfar_eco1``::

    FANOUT PASS: no datapath flop drives more than 24 sinks
    FANOUT PASS: no datapath flop drives more than 24 sinks
    SCAN SHIFT PASS: 0 of 9 chains failed
    PASS SLVT share: 14.2% of 44075 cells, limit 35%
    PASS utilization at the floorplan: 49.2% of the L core (21542 of 43822 um2: cells 7312, taps 185, macros 14045), between 40 and the routed aim of 52
    PASS SLVT share: 6.1% of 53198 cells, limit 35%
    PASS utilization after routing: 52.0% of the L core (22804 of 43822 um2: cells 8574, taps 185, macros 14045), aim 52 +- 2
    Flops with the clock tied low (spares), in no stage: 36
    STAGE SLACK PASS: every register placed in a stage
    RESET_X PASS: control outputs known from 28.2 ns to 2254.7 ns, IDENT cfa00102
    READBACK func  FF hold       6.516 ps, sign-off      6.516 ps, difference   -0.000 ps (limit 20.0): pass
    FLAT PASS: no internal hold below zero in the flat run
    PORT SLACK PASS SS
    PORT SLACK PASS FF
    cfar_eco1: PASS

The fanout check reads the 1.1 cloned database and the ECO's hand-off database; the metrics check
reads the 1.1 floorplan and the ECO's routed database. The readback passed in all 12 mode, corner and
check combinations of each configuration (largest difference 2.3 ps on ``cfar``, 0.33 ps on ``cfar_eco1``), and flat timing read
the block's internal hold the same as the block alone at SS and FF in both modes on both. The port
groups of ``cfar_eco1`` moved by at most 1 ps from those of ``cfar``, except the AHB outputs' setup
(+1,615.7 to +1,569.8 ps at SS, now ending at ``hrdata[0]`` through the IDENT terms).

Release bars
------------

``signoff run signoff/cfar.toml --release -j 7 --out build/signoff/cfar_release`` ran on cores 8 to
14 once the ``cfar`` part had ended, beside the ECO stage (07:41 to 08:10), with its processes' OOM
score raised so that a shortage of memory would end it and not the ECO's detailed route::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/cfar_eco1.toml --release -j 7 --out build/signoff/cfar_eco1_release`` ran on
cores 8 to 14 once the sign-off command of ``cfar_eco1`` had ended, beside its own checks (09:27 to
10:02)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 320 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfar_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant draw of both ``cfar_eco1`` runs was 26 of 30 (bar 26) and 15 of 20 in control logic, with
the survivors 3, 10, 25 and 29 and the control survivors 90, 96, 99, 101 and 106 (runs/mutants.rst).

No check failed under the release bars. The one row of signoff/pending (``full_scan``) is a project
row that sign-off does not judge.

Figures
-------

Only ``cfar_eco1`` moved; ``cfar`` gave the figures of release 1.1 again.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (``cfar``)
     - release 1.2 (``cfar_eco1``)
   * - setup, SS
     - +13.6 ps func, +1.17 ns shift
     - +12.6 ps func, +1.13 ns shift (``hresetn`` to ``hrdata[0]``)
   * - hold, FF
     - +7.2 ps, both modes
     - +6.5 ps (``table_builder.table_word[41]`` to ``bank_read_mux.row_outer_early[42]`` SI), both
       modes
   * - hold, SS and TT
     - +15.3 ps, +10.1 ps
     - +16.7 ps, +10.8 ps
   * - clock-pin slew, TT
     - 39.2 ps
     - 39.2 ps
   * - port registers from the mean arrival, SS func
     - 36.7 ps
     - 36.9 ps
   * - static IR drop, VDD and VSS
     - 0.81%, 0.96%
     - 0.81%, 0.96%
   * - power, bench workload, TT
     - 106.9 mW
     - 106.9 mW
   * - cells, cell area
     - 52,869, 8,537.7 um2
     - 53,198, 8,574.4 um2
   * - frozen placement, pins, outline; cells_moved; cells_added; nets_rerouted
     - n/a
     - 0, 0, 0 changes; 0; 313; 439
   * - mutants
     - 28 of 30, control 15 of 20
     - 26 of 30, control 15 of 20
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The DRC deck ran on 116 of the die's 578 windows in each run, the sample that sign-off draws. The
other windows were not checked.

Not run
-------

- The DRC deck ran on the sample of windows that sign-off draws (116 of 578 on each configuration).
- Port groups in shift mode or at TT, capture patterns for scan.
- The held-net routing of the ECO (``ECO1_ROUTE=held``); the release uses the incremental route in
  the ECO's session, as in runs/eco1.rst.
