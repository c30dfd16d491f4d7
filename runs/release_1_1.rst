Release 1.1 run
===============

The run started in a fresh clone of commit 35344f9 with an empty build folder, on cores 0 to 7
(``BACKEND_CPUS=0-7``, 8 threads), as ``make route``. That commit's stages up to routing are those of
release 1.1, because no later commit changes their inputs. When it had finished, the clone was
fast-forwarded and ``make signoff SIGNOFF_FLAGS=--record`` ran in it, first at 64cb9df and then at
5d793c1. Every stage through routing was up to date by the content of its inputs both times. The
first run's hold ECO placed buffers and was stopped in the sign-off command, because the ECO had cost
setup (*Hold ECO after routing*). The second run, at 5d793c1, ran the hold ECO again, built the
hand-off database, GDS and views, ran the sign-off command and then every own check.

=================================  ========
stage                              time
=================================  ========
synthesis                          121 s
floorplan to detailed placement    220 s
register cloning                   52 s
clock tree                         597 s
route, ECO and fill                6,805 s
hold ECO                           500 s
hand-off database, GDS, views      417 s
sign-off command                   1,578 s
own checks                         about 9 minutes
=================================  ========

The placed and final DEF of this build equal those of the release 1.0 run byte for byte, so the hold
ECO is the only change to the layout. The verdict::

    SIGNOFF PASS cfar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads N/A in a clone, and ``signoff lock`` passes in the project's own checkout.
``--record`` changed one figure of runs/signoff.csv, ``hold_slack_ns`` from 0.004269 to 0.007218. The
own checks, as printed::

    FANOUT PASS: no datapath flop drives more than 24 sinks
    FANOUT PASS: no datapath flop drives more than 24 sinks
    SCAN SHIFT PASS: 0 of 9 chains failed
    PASS utilization after routing: 52.0% of the L core (22768 of 43822 um2: cells 8538, taps 185, macros 14045), aim 52 +- 2
    PASS SLVT share: 6.2% of 52869 cells, limit 35%
    STAGE SLACK PASS: every register placed in a stage
    RESET_X PASS: control outputs known from 28.2 ns to 2243.6 ns
    READBACK func  FF hold       7.218 ps, sign-off      7.218 ps, difference   +0.000 ps (limit 20.0): pass
    FLAT PASS: no internal hold below zero in the flat run

The readback passed in all 12 mode, corner and check combinations, within 2.3 ps of sign-off. Flat
timing read the block's internal hold and setup the same as the block alone at SS and FF in both modes
(*Flat timing with a top level*).

Release bars
------------

``signoff run signoff/cfar.toml --release -j 7 --out build/signoff/release`` then ran on the same
build, on cores 8 to 14::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfar: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv as ``--record`` had written it, which
is the file committed with this record. No check failed under the release bars, and the one row of
signoff/pending (``full_scan``) is a project row that sign-off does not judge. The longest check took
1,553 s.

Figures
-------

Only hold at FF and the control draw moved from release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - setup, SS
     - +13.6 ps func, +1.17 ns shift
     - +13.6 ps func, +1.17 ns shift
   * - hold, FF
     - +4.3 ps (``bank_read_mux.output_register[1]`` bit 91 scan input)
     - +7.2 ps (``stream_out.m_axis_tdata[12]`` scan input), both modes
   * - hold, SS and TT
     - +15.3 ps, +10.1 ps
     - +15.3 ps, +10.1 ps
   * - clock-pin slew, TT
     - 39.2 ps
     - 39.2 ps
   * - port registers from the mean arrival, SS
     - 36.7 ps in func (limit 50), 128.7 ps in shift (limit 500)
     - 36.7 ps in func, 128.7 ps in shift
   * - static IR drop, VSS
     - 0.96%
     - 0.96%
   * - power, bench workload, TT
     - 106.9 mW
     - 106.9 mW
   * - cells, cell area
     - 52,869, 8,537.7 um2
     - 52,869, 8,537.7 um2
   * - mutants
     - 28 of 30, control 14 of 20
     - 28 of 30, control 15 of 20
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The DRC deck ran on 116 of the die's 578 windows in both runs, the sample that sign-off draws. The
other windows were not checked.

``make clock-report`` on the hand-off database gave the clock tables of doc/integration.rst unchanged,
with one row of its local skew table moved (*Causes of the clk_core skew in release 1.0*, Release
1.1). ``make port-slack`` after ``make signoff`` gave the port table of
doc/integration.rst unchanged at SS and FF.

Not run
-------

- The whole run from an empty build folder in one go. It ran as described above, in one clone whose
  build folder started empty.
- Port groups in shift mode or at TT, capture patterns for scan.
