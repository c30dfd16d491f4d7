Release 1.4 run
===============

The run started in a fresh clone of commit fadcfd8 with an empty build folder, beside the project's
checkout so that the lock check could run in it, as one ``make signoff SIGNOFF_FLAGS=--record``, from
16:10:10 to 21:24:57 UTC on 2026-12-28 (5 h 15 min). That one command (flow/signoff.sh) synthesized the
four sources, built release 1.1 from the RTL (``cfar``) and the release 1.2, 1.3 and 1.4 ECOs on it
(``cfar_eco1``, ``cfar_eco2``, ``cfar_eco3``), and ran the sign-off command and every own check on each.
Nothing was stopped, restarted or fast-forwarded. Stages ran on cores 0 to 7 at 8 threads, the side
line on cores 8 to 14 at 7 threads. An earlier start of the same run, at 16:04 from 8fd2370 with
``SIGNOFF_FLAGS="--record --release"``, was stopped in its first stage, because the command refuses
``--record`` with ``--release`` ("CI and releases compare figures with the record; write it in a run of
your own"), and its build folder was deleted.

Stages
------

Times are the schedule log's (build/schedule/schedule.log) and the stages' own ``took`` lines.

.. list-table::
   :header-rows: 1

   * - step (cores)
     - from, to
     - stage times
   * - synthesis of the four copies (0-7 and 8-14)
     - 16:10:10, 16:11:39
     - 79 to 89 s
   * - ``cfar`` to its views (0-7)
     - 16:11:39, 18:27:27
     - clock tree 444 s, route 6,728 s, hold ECO 448 s
   * - ``cfar_eco1`` ECO stage (0-7), own checks of ``cfar`` (8-14)
     - 18:27:27, 19:13:33
     - 2,765 s
   * - ``cfar_eco1``, ``cfar_eco2``, ``cfar_eco3`` to their views (0-7)
     - 19:13:33, 20:00:49
     - eco2 191 s, eco3 498 s
   * - sign-off of ``cfar``, then ``cfar_eco1`` (8-14)
     - 19:13:33, 20:19:25
     - 1,958 s, 1,709 s
   * - own checks and sign-off of ``cfar_eco2``, then ``cfar_eco3`` (0-7)
     - 20:00:49, 21:24:57
     - sign-off 1,437 s and 1,733 s

Beside the route stage, on cores 8 to 14, ran a full sign-off of the development build (16:12 to
16:41) and a CI run of 76f6147 (17:10 to 17:28); the route stage took 6,728 s against 5,487 s in the
release 1.3 run. The memory sampler's peak was 34,926 MB at 20:56:15, with the sign-off of
``cfar_eco3`` and the ``--release`` run below side by side.

Results
-------

::

    SIGNOFF PASS cfar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfar_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cfar_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cfar_eco3 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt,
    levels, faults, record
    make signoff: every step passed

``cfar_eco3`` is not signed off. Its only open item is equiv, whose 'tool:' row in signoff/pending
stands for sign-off's undecided verdict on ``ahb_regs.command_guard_rows[2]``. The command ends an
OPEN verdict with exit 0, so the schedule counts that step as passed. The own proof that stands in for
the item passed in the same schedule::

    EQUIV_POINT PASS: ahb_regs.command_guard_rows[2] (build/cfar_eco3/synth.v against
    build/cfar_eco3/views/cfar.v, 11 s)

Every other own check passed on all four configurations. On ``cfar_eco3`` frozen passed 9 of 9,
routing 6 of 6, drc 3 of 3 (on its sample of 116 of 578 windows), mutants 26 of 30 with the survivors
of runs/mutants.rst, and rtl 7 of 7 with 3 of 30474 points on random cycles. ``--record`` left
runs/signoff.csv unchanged, and the clone's tree was clean at the end.

The hand-off DEF of each configuration equals that of the development build byte for byte, so the
figures of runs/eco3.rst hold for this run (SS setup +12.59 ps in func mode, FF hold +6.52 ps, SS hold
+16.73 ps). The ECO stage's check gave the same two rounds (2 markers on the ECO's nets in round 0, none
in round 1). The picture drawn by flow/picture.py from this run's ``cfar_eco3`` hand-off database
equals runs/eco3.png byte for byte.

Release bars
------------

``signoff run signoff/cfar_eco3.toml --release -j 7`` on the same build (cores 8 to 14, 20:34 to
21:05, OOM score 1000)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL cfar_eco3 (not signed off): 29 passed; failed: equiv; not applicable: antenna,
    rebuilt, levels, faults

Under the release bars the open row counts as a failure and nothing else failed. ``--release`` was not
run on ``cfar``, ``cfar_eco1`` and ``cfar_eco2`` in this session. Their hand-off databases equal those of
the release 1.3 run, where it passed on all three.

After the release run
---------------------

Both runs below read the development build of fadcfd8 (later commits change documents only), whose ``cfar_eco3`` hand-off DEF equals the
release run's byte for byte (session of 2026-12-28 evening, signoff 1.6d as before).

- ``signoff run signoff/cfar_eco3.toml --only equiv`` again, since the command may have been mended:
  the same verdict, ``ahb_regs.command_guard_rows[2]`` undecided (58 s). The 'tool:' row stays.
- The DRC deck reads a draw of 116 of the die's 578 windows of 10 um. Six more draws
  (``--only drc --seed 1`` to ``--seed 6``, three side by side at 4 or 5 cores each, 880 to 900 s each
  for seeds 4 to 6) all passed, 3 of 3 items, with 49,514 to 51,242 markers in the rules that stock
  blocks break too. The draws overlap: counted by the place of their V2 shapes in each window's GDS,
  the seven draws together cover about 223 distinct windows, and seeds 1 to 6 added 41, 24, 19, 10,
  3 and 10 new ones in turn, so further seeds reach few new windows. About 250 of the 474 windows that touch the
  L-shaped die were not read by the deck in any run; no other DRC deck was run on them.
