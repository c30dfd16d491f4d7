Sign-off run on the third route
===============================

``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 135b7fa, on cores 8
to 14, with a build folder that already held the stages of the third route
(runs/third_route.rst). Every stage from synthesis to routing was up to date by the content of its
inputs, so the clone rebuilt only the hand-off database, the GDS and the views, then ran the sign-off
command (31 minutes) and our own checks. The lock check was not applicable in that clone and
read N/A; CI runs it in the project's own checkout.

The verdict::

    SIGNOFF OPEN cfar (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

An earlier attempt at commit cdf98e6 stopped on the netlist that sign-off writes from the database:
insert_buffer had given 60 clock leaf nets the name of their buffer, which Verilog does not allow, and
rtl, structure, crossings, equiv, power and ir could not run. The hand-off stage now renames such nets
(62 on this layout) and the run above takes its database.

Open items
----------

The two open checks, as the command printed them::

    fail removal/shift/SS: -0.004432 ns (at least 0), rst_core_n to core_reset_sync.stage_first$_DFF_PN0_/RESETN
    fail removal/shift/FF: -0.008842 ns (at least 0), rst_core_n to core_reset_sync.stage_first$_DFF_PN0_/RESETN
    fail slew/func/TT: 108.66 ps (at most 60), table_builder.head[2].word_register[90]$_DFF_P_/CLK; 6 of 10371 pins over

The shift-mode hold repair after the tree left +9.8 ps, and routing and the ECO, which work in
functional mode, took 19 ps of it. The six flops sit on leaf nets whose buffer is 45 um away, which the
placement estimate had put under the 60 ps at which the tree stage splits a leaf. Both are fixed in the
flow after this run (a 25 ps margin for shift-mode hold, and leaves split or their buffers moved when a
flop is more than 35 um away), and wait for the next route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, func / shift
     - +10.7 ps / +1.05 ns
   * - hold WNS, func (FF) / shift (FF)
     - +2.1 ps / -8.8 ps
   * - power on the bench workload at 1 GHz
     - 106.4 mW
   * - IR drop, fed at 192 (VDD) and 178 (VSS) points where the chip's M8 straps cross the M7 pins
     - 0.89% VDD, 1.09% VSS
   * - cell area (sign-off)
     - 8,483.5 um2
   * - wire length
     - 479,557 um
   * - DRC
     - PASS on 116 of 578 windows; 49,673 markers in the 17 rules that stock blocks break too
   * - rtl
     - PASS, 2 of 30,486 points on 20,000 random cycles
   * - gatesim, mutants, coverage, bench, equiv, crossings, structure
     - PASS

The ``--record`` flag wrote runs/signoff.csv, which later runs are compared with (within 2%).

Own checks
----------

All own checks of ``make signoff`` passed, so the target ended with exit status 0 on the OPEN verdict::

    FANOUT PASS: no datapath flop drives more than 24 sinks
    SCAN SHIFT PASS: 0 of 9 chains failed
    PASS SLVT share: 6.8% of 52215 cells, limit 35%
    info utilization: 54.6% of the L core (22710 of 41564 um2: cells 8484, taps 182, macros 14045), judged only at the floorplan
    STAGE SLACK PASS: every register placed in a stage
    RESET_X PASS: control outputs known from 28.2 ns to 2243.6 ns

The stage slack table of this run was replaced by the later layout's. The scan shift simulation
(Icarus, on the hand-off netlist) took about 10 minutes.
