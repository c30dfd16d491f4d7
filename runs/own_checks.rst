Own checks on the placed database
=================================

These scripts measure what the sign-off command does not. They ran on a copy of the placed database
at TRAIN_SPAN 49 (commit 934e011) and on the output of ``flow/clone.tcl`` from it. Each was seen to
fail once on a bad input, as noted.

Fanout and register cloning
---------------------------

``tests/fanout/check_fanout.tcl`` counts the sinks of every flop output through repair buffers and
inverters (clock-gate enables, scan inputs and ports count), because repair had already split every
net below 24 pins. It leaves out only the reset synchronizers, whose outputs are reset nets. On the
placed database 158 flop outputs were over 24 sinks:

.. list-table::
   :header-rows: 1

   * - register
     - most sinks
     - flops
   * - ``hit_lane[0].scale_low`` (window unit scale)
     - 342
     - 16
   * - corner tap ``select``
     - 101
     - 92
   * - ``power_lane.select``
     - 65
     - 6
   * - ``read_row``
     - 54
     - 3
   * - ``beat_reach``
     - 51
     - 8
   * - ``virtual_active``
     - 50
     - 1

Synthesis merged the window unit's per-lane copies of the scale, so one register served all four
lanes. ``flow/clone.tcl`` cut each offender's sinks into clusters of 12 to 23 by location and gave each
cluster a copy placed at its middle, joined to the scan chain right after the original. 158 registers
gave 506 copies and, with repair, 1,737 buffers (+1.1% of area). Afterwards the check printed
``FANOUT PASS: no datapath flop drives more than 24 sinks``, and placed WNS went from +8.7 to +2.9 ps.
The check fails with exit 1 on a missing file or a file that is not a database.

Scan shift
----------

``tests/scan_shift/run.sh`` writes the netlist, simulates shift mode in Icarus (both clocks at 10 ns,
resets held high) and flushes 256 bits through each chain, allowing for one inversion at every SDFH.
All nine chains passed on the placed and the cloned netlists (lengths 1213 and 1214 on clk_core, 147
on hclk, before cloning). With chain 3 cut at position 600 it reported 115 of 256 bits wrong and exited
1. A run takes about 5 minutes on one thread.

SLVT share and utilization
--------------------------

``tests/metrics/check_metrics.py`` counts placed cells without taps, fill and decap:

.. list-table::
   :header-rows: 1

   * - database
     - SLVT share
     - utilization of the L core
   * - after scan swap (floorplan judged)
     - 14.1%
     - 51.8%
   * - placed
     - 6.1% of 42,471 cells
     - 51.7%
   * - cloned
     - 6.2%
     - 52.6%

A copy with every RVT cell swapped to SLVT read 71.0% and failed.

Stage slack
-----------

``tests/stage_slack/stage_slack.tcl`` groups endpoint registers by the pipeline edge at which they load
and reports the worst setup slack of each at SS in func mode. On the placed database (ideal clocks,
placement parasitics), in ps:

======  =====  =====  ====  ====  ====  =====  =====  ====  =====  =====  =====  =====  =====  =====  ====
edge    -1     0      1     2     3     4      5      6     7      8      9      10     11     12     13
======  =====  =====  ====  ====  ====  =====  =====  ====  =====  =====  =====  =====  =====  =====  ====
slack   8.7    122.7  66.7  59.2  28.0  100.7  408.5  96.8  157.3  234.4  472.0  537.1  604.3  460.0  41.1
======  =====  =====  ====  ====  ====  =====  =====  ====  =====  =====  =====  =====  =====  =====  ====

Edge -1 holds the read request registers that are set up the cycle before a beat, fed from the
s_axis ports. Edge 13 is the output register with its path to the m_axis ports. The routed table needs a
routed database and its SPEF. It was first made on the second route and is kept for the latest layout in
the stage slack table.
