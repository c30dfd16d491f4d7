Release 1.3 run
===============

The run started in a fresh clone of commit 89a789c with an empty build folder, beside the project's
checkout so that the lock check could run in it, as one ``make signoff SIGNOFF_FLAGS=--record``, from
15:59:25 to 19:42:34 UTC on 2026-12-27 (3 h 43 min). That one command (flow/signoff.sh) synthesized the
three sources, built release 1.1 from the RTL (configuration ``cfar``), ran the release 1.2 ECO on its
database (``cfar_eco1``) and the release 1.3 ECO on that (``cfar_eco2``), and ran the sign-off command
and every own check on each. Nothing was stopped, restarted or fast-forwarded. The flow's stages ran
on cores 0 to 7 at 8 threads, the side line on cores 8 to 14 at 7 threads.

Stages and what ran side by side
--------------------------------

Times are the stages' own ``took`` lines and the schedule log (build/schedule/schedule.log).

.. list-table::
   :header-rows: 1

   * - step (cores)
     - from, to
     - time
     - beside it
   * - synthesis of ``cfar`` (0-7), ``cfar_eco1`` and ``cfar_eco2`` copies (8-14)
     - 15:59:25, 16:01:05
     - 96, 100 and 98 s
     - each other
   * - ``cfar`` floorplan to detailed placement, register cloning, clock tree (0-7)
     - 16:01:05, 16:10:46
     - 149, 40, 391 s
     - nothing
   * - ``cfar`` route, ECO and fill (0-7)
     - 16:10:46, 17:42:13
     - 5,487 s
     - nothing
   * - ``cfar`` hold ECO, hand-off, GDS, views (0-7)
     - 17:42:13, 17:53:23
     - 390 s, 280 s
     - nothing
   * - ``cfar_eco1`` ECO stage (0-7)
     - 17:53:23, 18:30:48
     - 2,243 s
     - own checks of ``cfar`` before sign-off (8-14), 17:53:23 to 18:01:59
   * - ``cfar_eco1`` hold ECO, hand-off, GDS, views (0-7)
     - 18:30:48, 18:38:46
     - 478 s
     - sign-off of ``cfar`` (8-14)
   * - ``cfar_eco2`` ECO stage, check-only hold stage, hand-off, GDS, views (0-7)
     - 18:38:46, 18:51:10
     - 152 s, 243 s, 744 s in all
     - sign-off of ``cfar`` (8-14)
   * - own checks of ``cfar_eco2`` before sign-off (0-7)
     - 18:51:10, 19:01:22
     - 612 s
     - sign-off of ``cfar``, then ``cfar``'s readback and port slack (8-14); from 18:54:42 ``--release``
       on ``cfar`` (below)
   * - sign-off of ``cfar`` (8-14)
     - 18:30:48, 18:54:31
     - 1,423 s
     - the ECO stages above
   * - readback and port slack of ``cfar`` (8-14)
     - 18:54:31, 18:59:12
     - 281 s
     - own checks of ``cfar_eco2``; ``--release`` on ``cfar``
   * - sign-off of ``cfar_eco1`` (8-14) and of ``cfar_eco2`` (0-7)
     - 18:59:12 and 19:01:22, both to 19:29:27
     - 1,815 s and 1,685 s
     - each other; ``--release`` on ``cfar`` until 19:16:34
   * - own checks of ``cfar_eco1`` (8-14), readback and port slack of ``cfar_eco2`` (0-7)
     - 19:29:27, to 19:42:34 and 19:33:31
     - 787 s and 244 s
     - each other; ``--release`` on ``cfar`` and ``cfar_eco1`` (below)
   * - ``--release`` runs (0-14)
     - ``cfar`` 19:29:43 to 19:53:35, ``cfar_eco1`` 19:39:43 to 20:06:09, ``cfar_eco2`` 19:53:35 to
       20:20:22
     - 1,432 s, 1,586 s, 1,607 s
     - each other, two at a time; the schedule's last own checks until 19:42:34

Both sign-off runs of the ECOs ended in the same second, 19:29:27. Their logs do not show whether one
of them waited there on the command's lock of runs/signoff.csv.

Memory
------

flow/signoff.sh sampled the memory in use every 30 s (build/schedule/memory.log). The peak of the
schedule's own steps was 27,173 MB at 18:24:57 in the release 1.2 ECO's detailed route, beside the own
checks of ``cfar``, and 27,066 MB in the route stage of ``cfar`` with nothing beside it.

The first ``--release`` run on ``cfar`` was started by a script of ours beside the schedule at 18:54:42,
when no sign-off run was running, with an OOM score of 1000 on its processes. The schedule then started
the sign-off runs of ``cfar_eco1`` and ``cfar_eco2``, so three sign-off runs ran at once from 19:01:22.
At 19:16:33 memory in use reached 46,521 MB of 48,327 MB (one sample was 34 s late), and the kernel
ended that ``--release`` run's process and one of its router sessions (both at OOM score 1000), and
nothing else. The two sign-off runs of the schedule went on and passed. Memory in use was 43,524 MB at
19:17:03 and between 25.9 and 28.5 GB from 19:17:28. The ``--release`` run on ``cfar`` was made again
after the schedule's sign-off runs had ended (below). The schedule's rule of at most two sign-off runs at
once held for the schedule; the script that started the extra run counted only the runs already running
and not the two that the schedule was about to start.

The memory sampler ended with the schedule at 19:42:34, so the ``--release`` runs after it were not
sampled; two readings of ``free`` taken beside them gave 20 GB in use at 19:46 and 10 GB at 20:06.

Results
-------

Verdicts of the schedule's sign-off runs::

    SIGNOFF PASS cfar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfar_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfar_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable under ``--record``, which writes runs/signoff.csv instead.
``--record`` left runs/signoff.csv unchanged on all three configurations: every figure that it keeps
equals that of the earlier runs (release 1.2 run for ``cfar`` and ``cfar_eco1``, the development
build for ``cfar_eco2``).

Every own check passed on all three (fanout on the cloned and hand-off databases, scan shift through
all 9 chains, SLVT share and utilization, stage slack, the four-state reset simulation, flat timing in both
modes at SS and FF, the readback of the plain SDC in 12 mode, corner and check combinations, and port
slack at SS and FF; for ``cfar_eco2`` the reset simulation printed ``STATUS 00000000 after reset,
IDENT cfa00103``, and its port groups and readback equal those of the development build).

Every database that the run wrote equals that of the development build (runs/eco2.rst) byte for byte
as DEF: placed, final, hold-ECO and hand-off DEF of ``cfar``; ECO placement, ECO, hold-ECO and
hand-off DEF of ``cfar_eco1``; ECO placement, ECO, held-net scratch, held-net routed, hold-ECO and
hand-off DEF of ``cfar_eco2``; and the chain tables, the hold ECO stage's endpoint tables, and
``cfar_eco2``'s net lists (eco2_nets.txt, eco2_branches.txt, eco2_wired_nets.txt). The figures of
runs/eco2.rst therefore hold for this run, and the layout picture drawn from this run's
``cfar_eco2`` hand-off database by flow/picture.py equals runs/eco2.png byte for byte.

The mutant draws: ``cfar`` 28 of 30 and 15 of 20 in control; ``cfar_eco1`` 26 of 30 (survivors 3,
10, 25 and 29) and 15 of 20; ``cfar_eco2`` 26 of 30 (survivors 4, 10, 25 and 29, the same mutants under
new numbers, runs/mutants.rst) and 15 of 20 (survivors 90, 96, 99, 101 and 106 on both ECO copies).

Release bars
------------

After the schedule, a script of ours ran ``signoff run signoff/NAME.toml --release -j 7 --out
build/signoff/NAME_release`` on the same build, on cores 0 to 14, ``cfar`` once both ECO sign-off runs
had ended, ``cfar_eco1`` ten minutes after it and ``cfar_eco2`` when ``cfar`` had ended, so that no
more than two ran at once, each at OOM score 1000::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 214 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfar_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 265 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfar_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant draws and their survivors were those of the ``--record`` runs. No check failed under the
release bars. The clone's tree was clean after all six runs. The one row of signoff/pending
(``full_scan``) is a project row that sign-off does not judge.

``make eco2-paths`` ran on the build after the schedule (core 14, to 19:55) and printed the
path and leaf tables of runs/eco2.rst unchanged: FF hold +21.67 ps into the DONE_OVERRUN register's SI
and +24.92 ps out of it, +26.86 ps into its D, in both modes; SS setup +1,842.5 ps into D in func mode;
the hclk leaf's skew 0.34 to 0.99 ps at SS and 0.37 to 1.00 ps at FF.

Route stage time
----------------

The route stage of ``cfar`` took 5,487 s here, against 6,805 s in the release 1.1 run and 8,721 s in
the release 1.2 run. Its log (build/cfar/logs/route.log) holds the same 2,762 lines as the 1.2 run's
apart from times and memory figures, with the same violation count after every router iteration, and
its output DEF is the same. The first detailed route and the ECO's detailed route::

    1.1  [INFO DRT-0267] cpu time = 07:46:28, elapsed time = 01:02:36
    1.2  [INFO DRT-0267] cpu time = 09:15:22, elapsed time = 01:14:50
    1.3  [INFO DRT-0267] cpu time = 06:13:21, elapsed time = 00:49:47
    1.1  [INFO DRT-0267] cpu time = 03:36:53, elapsed time = 00:29:24
    1.2  [INFO DRT-0267] cpu time = 05:26:13, elapsed time = 00:45:08
    1.3  [INFO DRT-0267] cpu time = 03:13:52, elapsed time = 00:26:22

Nothing ran beside the route in this run or in the 1.2 run, and the processor time for the same work
fell by a third from the 1.2 run and by a fifth from the 1.1 run. Every other stage was faster too
(clock tree 391 s against 662 s, the 1.2 ECO stage 2,243 s against 2,584 s). This bears out the 1.2
record's reading (finding 3 of the review of release 1.2): the time goes with the processor time that
the same work needs on a given day, not with what runs beside it or with threads or memory. The machine
keeps no record of its processors' speed over those hours, so the cause below that stays unmeasured,
and a release run is planned with the slowest of the three route times.
