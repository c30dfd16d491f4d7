Route at the frozen outline and its sign-off run
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 1200c7e with an empty build
folder, on cores 0 to 7 (``BACKEND_CPUS=0-7``). It built every stage from synthesis to the views, the
route stage taking 131 minutes with its ECO, and gave SIGNOFF FAIL with slack, clocks and mutants
failing. Slack and clocks failed only on their pending rows, which sign-off reported as having nothing
under them::

    FAIL  slack        39 of 40 items passed, 328 s
            fail pending/*: nothing fails under the pending row cfar:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 581 s
            fail pending/*: nothing fails under the pending row cfar:clocks: remove the row
    FAIL  mutants      1 of 2 items passed, 1206 s

Mutants failed because that clone's bench was the bench of 1200c7e, on which the control draw catches
13 of 20 (bar 14). The metrics script also failed, since it still judged the floorplan at 52 +- 2%,
which a fixed outline no longer meets by construction (49.2%).

We then brought the clone to commit eb5c704 by a fast-forward and ran ``make signoff
SIGNOFF_FLAGS=--record`` again in it. The commits in between change the bench, the specification, the
pending rows, the IR feed points, the view scripts, the metrics script and the documents, but no input
of any stage from synthesis to the GDS, so every such stage was up to date by content and only the views
were written again. The verdict::

    SIGNOFF PASS cfar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads N/A in a clone. ``runs/signoff.csv`` is the record of that run.

Note that the stages were built once from an empty folder and then reused by content for the second
sign-off run. The release run (runs/release.rst) then ran ``make signoff`` from a clean checkout of
commit 8427665 with an empty build folder and repeated this layout exactly.

Changes that this route tested
------------------------------

- The outline is fixed at 339.12 x 169.56 um (``flow/floorplan.tcl``), the figures that the README gave
  from the third route's routed area at 52% of the L core. After routing the cells, taps and macros
  fill 52.0% of the L core (22,768 of 43,822 um2).
- The reset synchronizers' own asynchronous reset is held inactive under scan_mode
  (``rtl/cfar_reset_sync.v``). In shift mode the reset pins then reach no synchronizer flop, and the
  removal check of ``core_reset_sync.stage_first`` from ``rst_core_n`` that missed on the third route
  (-4.4 ps at SS, -8.8 ps at FF) is gone. The pending row ``cfar:slack`` and sign-off's removal report
  of the third route gave the reason for the RTL change.
- Leaf nets are split when a flop sits more than 35 um from its buffer, or the buffer is moved to the
  middle of its flops (commit a3bca70). After the tree the worst clock-pin slew was 109.7 ps at SS on
  ``table_builder.head[0]``. 74, 15, 4 and 2 leaf nets were split in four rounds, after which it was
  42.8 ps. Sign-off reads 39.2 ps at TT on 10,370 pins (limit 60), against 108.7 ps on the third route.
- The input-path fix of commit 7d5ebe4 (runs/input_path.rst) and a 25 ps hold margin in shift mode
  (commit e517b76).
- Hold is repaired to 8 ps on global routes and in the ECO (5 and 4 ps before). The ECO writes
  ``build/cfar/reports/eco_changes.rpt`` from a netlist comparison and routes every net on a changed pin
  (runs/eco_changes.rst).

Flow figures
------------

The flow's own timing (OpenROAD, SS and FF loaded together, scan_en free for hold):

.. list-table::
   :header-rows: 1

   * - step
     - setup, SS (ps)
     - hold (ps)
     - third route
   * - after the tree and its repair
     - +8.4
     - +4.6
     - -1.2 setup, +6.1 hold
   * - global route, before repair
     - -26.2
     - -21.9
     - -38.0 setup, -25.6 hold
   * - global route, after repair
     - +5.6
     - +3.9
     - -36.6 setup, +5.0 hold
   * - detailed route, before the ECO
     - +13.5
     - -2.0
     - -15.4 setup, -8.3 hold
   * - after the ECO and fill
     - +13.6
     - +4.3
     - +4.5 setup, +3.0 hold

Global routing had no overflow on any layer (M2 21.8%, M3 22.6%, M4 17.6% used). Detailed routing
ended with 0 violations after its iterations, and the ECO inserted 222 buffers (218 for hold, 4 for slew), moved 320 kept
cells' pins to new nets, and routed 1,124 nets again in 34 minutes, ending with 0 violations. Peak
memory was 26.5 GB. The repairs made no removal, clone or pin swap (``build/cfar/reports/eco_changes.rpt``).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - item
     - third route (27aff07)
     - frozen outline (1200c7e)
   * - setup, func, SS
     - +10.7 ps
     - +13.6 ps (``core_control.cfg_outer_bins[1]`` to ``corner_unit.corner_tap[2].select[14]`` copy 2)
   * - hold, func, FF
     - +2.1 ps
     - +4.3 ps (``bank_read_mux.output_register[1]`` bit 92 to bit 91, scan path)
   * - hold, func, SS
     - +13.8 ps
     - +15.3 ps
   * - hold, shift, FF and SS
     - removal -8.8 ps (FF), -4.4 ps (SS)
     - +4.3 ps and +15.3 ps, no removal arc
   * - clock-pin slew at TT
     - 108.7 ps on 6 pins
     - 39.2 ps, 0 of 10,370 pins over 60 ps
   * - port registers against the mean arrival, clk_core, SS
     - +41.7 ps (the flow's own report; sign-off figure not recorded)
     - 36.7 ps from the mean (limit 50), 0 of 226 over
   * - electrical
     - pass
     - pass, worst slew 282 ps (limit 320)
   * - routing, DRC, LVS
     - pass, 0 router markers
     - pass, 0 router markers, 0 opens and shorts
   * - static IR drop
     - 0.89% VDD, 1.09% VSS
     - 0.81% VDD, 0.96% VSS (200 feed points a rail)
   * - power, bench workload, TT
     - 106.4 mW
     - 106.9 mW
   * - cells after routing
     - 52,215
     - 52,869 (6.2% SLVT), 44,075 after synthesis
   * - die area
     - 54,608 um2
     - 57,501 um2 (goal 57,500 to 57,502)

Hold at FF stays 0.7 ps short of the +5 ps that we aim at for the top's flat timing. The thinnest
hold paths are scan paths (SI pins) between neighbouring flops of one output register. The ECO's hold
repair ended at +8.0 ps on its own view, which loads SS and FF together and takes the routed parasitics
for old nets and global-route estimates for the nets of its new buffers::

    final |       0 |      64 |            0 |    +0.1% |   8.006 |   0.000 | table_builder.head[0].word_register[53]$_DFF_P_/SI

The two worst endpoints after the ECO (``bank_read_mux.output_register[1]`` bits 91 and 95, +4.27 and
+4.29 ps) were not changed by it. A later OpenSTA session with FF alone, on the database and SPEF from
before the ECO, gives them +4.47 and +4.44 ps, and the repair's log shows bit 95 at +4.44 ps in its
fortieth step, after which its worst slack passed +4.8 ps. The netlist comparison has no new, resized or
reconnected cell on either path.

We then repeated the ECO's hold repair on the release build's database from before the ECO, in a
scratch OpenROAD session with the same corners, SPEF and margin (placement estimates for new nets, and
no routing). The repair found the same 229 endpoints and ended at +8.006 ps as in the flow. Before it,
the net from bit 92's QN to bit 91's SI read its extracted wire capacitance, and after it an estimate,
although its pins were the same::

    before:  Wire capacitance: 4.571-4.571   Total capacitance: 6.045-6.492
    after:   Wire capacitance: 7.083         Total capacitance: 8.557-9.004

With that estimate the two paths read +10.9 and +11.8 ps, so the repair left them alone. Reading the
SPEF again brought back 4.571 fF and +4.47 and +4.44 ps, but it also annotates the nets that the repair
changed with their old connectivity (OpenSTA warns that the new hold buffers are not on those nets). The
repair thus replaces the extracted parasitics of nets near its changes by estimates, and judges hold on
them. The fix for a later release is a second round after the ECO's routing: extract again, and give
the endpoints still under the margin their buffers with ``insert_buffer -load_pins``, timed on the new
SPEF. It was not run for release 1.0. Release 1.1 has its own stage for it, which in the end swaps
threshold voltages instead (*Hold ECO after routing*). The repair's summary also counts 64 hold
buffers where the netlist comparison finds 218 (222 new buffers, 4 of them for slew), the same
shortfall as on the third route.

Register cloning found 159 datapath flops over 24 sinks in the placed database, the largest
``window_unit.hit_lane[0].scale_low[15]`` with 342, and added 506 copies. The largest datapath fanout
left is 24 sinks, on the cloned and on the hand-off database (tests/fanout/check_fanout.tcl, which
fails on the placed database as it should).

Own checks on the same database: fanout (no datapath flop over 24 sinks on the cloned and the hand-off
database), scan shift (256 bits through each of the 9 chains), metrics (SLVT 6.2% routed, utilization
52.0%), stage slack (every register in a stage, thinnest the corner tap selects at +13.6 ps) and the
four-state reset simulation passed. The readback of the plain SDC views is given in runs/views.rst.

Not run in this record: TT hold below the sign-off report, and flat timing with a top level. The
single clean run is the release run.
