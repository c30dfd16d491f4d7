Release 1.2 run
===============

The run started in a fresh clone of commit 306430d with an empty build folder, on cores 0 to 7
(``BACKEND_CPUS=0-7``, 8 threads), as one ``make signoff SIGNOFF_FLAGS=--record``, from 04:07 to
09:46 UTC (5 h 39 min). That one command built release 1.1 from the RTL (configuration ``cfar``), ran the sign-off
command and every own check on it, then applied the ECO's patches to a copy, synthesized it, ran the
ECO stage, the hold ECO stage and the hand-off stage on the 1.1 database (configuration
``cfar_eco1``), and ran the sign-off command and every own check on that. Nothing was stopped,
restarted or fast-forwarded. The clone stood beside the project's checkout, so the lock check could
run in it. Beside it ran only the two ``--release`` runs below, one CI run on cores 8 to 14 (about
04:16 to 04:31, from synthesis into the first minutes of routing) and small one-core scripts that read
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

The route stage took 8,721 s against 6,805 s in the release 1.1 run; why was not looked into. Its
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
