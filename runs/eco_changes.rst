What the ECO changed on the third route
=======================================

The ECO on the third route (commit 27aff07, runs/third_route.rst) ran its setup repair with
``-skip_pin_swap -skip_gate_cloning -skip_buffer_removal``, and its summary still read::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove BufferMove SplitLoadMove
    [INFO RSZ-0059] Removed 3 buffers.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0043] Swapped pins on 9 instances.
    [INFO RSZ-0049] Cloned 3 instances.

The move sequence shows the skipped moves were left out. The first row of the repair's own table
already reads 3 removed buffers, 3 cloned gates and 9 pin swaps at iteration 0, the figures that the
repair on global routes had reported earlier in the same session, so these three counters are carried
over from one ``repair_timing`` call to the next.

We compared the netlists of the routed database before the ECO and of the final database after it
(fill cells left out), cell by cell and pin by pin. The comparison is now part of flow/eco.tcl, which
writes it to ``build/cfar/reports/eco_changes.rpt`` and routes again every net on a changed pin.

.. list-table::
   :header-rows: 1

   * - change
     - repair summary
     - netlist comparison
   * - new buffers (hold)
     - 18
     - 60
   * - new buffers (slew)
     - 6
     - 6
   * - resized cells
     - 4
     - 4 (AND2, Vt only)
   * - removed buffers
     - 3
     - 0
   * - cloned gates
     - 3
     - 0
   * - pin swaps
     - 9
     - 0
   * - moved cells
     - not given
     - 0
   * - kept cells with a load moved behind a new buffer
     - not given
     - 76

The comparison shows no removal, clone or pin swap. The hold count in the summary is also short of what was
inserted (18 against 60 cells named ``hold*``); we did not trace why. The ECO's log figures are
therefore not used in records, and ``build/cfar/reports/eco_changes.rpt`` is. The 137 nets that the ECO
routed again
on the third route were chosen from moved or resized cells only; the ECO now adds the nets of every
kept cell with a changed pin, which gave 288 nets on the same comparison.
