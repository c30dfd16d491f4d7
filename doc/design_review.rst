Woolerwater-CFAR design review
==============================

The plan was reviewed against the requirements before any design work. Each finding below comes with
a failing case. The last column names the bench run, assertion or record that covers the fix, and says
"not run yet" where it does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Rows back to back. Row w's words 251..255 are written into bank w mod 10 while row w+1 reads that
       bank as ``above`` at words 0..4, so one macro gets two accesses in a cycle and either S(w+1) or
       S(w) is wrong from then on.
     - high
     - A head register holds row w's words 0..4 and supplies ``above`` for beats 0..4 of row w+1, with
       no read of that bank then. Five idle cycles a row were rejected because they cost 2,555 cycles a
       map.
     - Bank-ring access assertions in every run, +test=workload, +test=row_gaps
   * - 2
     - A builder that advances only on accepted beats. After a row followed by a gap, D_o pairs S(w) of
       one column with S(r-Ro-1) of another, and the map's last masks and tlast never leave.
     - medium
     - Every pipeline register advances every cycle with a valid bit. Only the input register, the
       carry, the counters and the bank writes depend on an accepted beat.
     - +test=row_gaps, latency checked on every mask beat
   * - 3
     - Power-up with rst_core_n low and no map. The detection gate is shut, so ``m_axis_tvalid`` is
       never reset and stale beats leave when the gate opens. hresetn alone leaves WINDOW and SCALE
       unchanged behind the write gate.
     - high
     - Each domain's reset is ORed into every clock-gate enable of that domain, and the minimum reset
       length covers the gate latch.
     - Four-state reset simulation in tests/reset_x/, +test=core_reset, +test=bus_reset
   * - 4
     - Map A with Co = 16 then map B with Co = 2, back to back. Switching the set at B's map start gives
       A's last four mask beats B's taps, scale and K, and loses or adds a beat and tlast.
     - medium
     - The next set is applied at the map boundary and takes effect after a fixed drain of the mask
       beats in flight. A new map needs it only from row 2Ro.
     - +test=bins_sweep, K rising and falling, beat by beat with tlast and HIT_COUNT
   * - 5
     - Co = 16. A rule that always holds some lanes one beat puts the mask out a cycle late when
       Co mod 4 = 0.
     - medium
     - Lane i of mask beat k is taken from the completing beat when i >= 4K-Co and from the beat before
       otherwise.
     - Latency checked on every mask beat, +test=bins_sweep at Co = 2, 3, 4, 5 and the largest
   * - 6
     - Ro = 3, Co = 5, all cells 1, rows back to back. Cell (r, 5) takes D_o(-1) from the previous row's
       D_o(1023) and gets O = 33,547,341 instead of 77.
     - medium
     - The corner unit forces the outer left-corner lane to zero at column -1.
     - +test=extremes_small with constant and ramp maps at column Co
   * - 7
     - The locked ceiling of 100,000 cells is twice the planned 50,000, so a much larger netlist passes.
     - medium
     - None. The figure is a ceiling because synthesis settings alone move the count by about half. The
       planned size is held by our own count at first synthesis and by TRAIN_SPAN.
     - runs/first_synthesis.rst
   * - 8
     - The IR-drop check adds 4 mW a SRAM on top of the view's own placeholder of about 2.8 mW, so it
       counts about 7 mW a SRAM.
     - medium
     - None. The view's figures are placeholders, and the sum never counts less than the requirement.
       The excess of about 28 mW is margin.
     - Power and IR-drop checks of every sign-off run; in the release 1.3 run 106.9 mW at TT and 0.81%
       (VDD) and 0.96% (VSS) of drop on ``cfar_eco2`` (runs/release_1_3.rst)
   * - 9
     - The locked limits leave out latency, fanout, SLVT share and utilization, so a run that misses them
       could still pass.
     - medium
     - Latency is locked through the bench's ``FIGURE latency_cycles`` (at most 14, no spread). Fanout,
       SLVT share and utilization are measured by our own scripts, because the sign-off command
       computes no such figure.
     - Latency figure on every run; fanout script after placement (not written yet); SLVT share and utilization in runs/trial_placement.rst

The review also found sound the 2^25 bound (9 x 49 x 65535 = 28,900,935, which the plan
first gave as 28,901,935), the distinct bank offsets for every allowed Ro and Rg, the zero rows at
w = 0 and r = Ro, the virtual-beat argument, K = floor((Co+3)/4), the outline with its 192 um macro
row, the pin counts on their edges and the limits' periods, uncertainties and port budgets. The
reference model's self-test checks the bound and the corner sums against direct sums.

Second review
-------------

A second review worked six cases through the revised plan and the requirements, without running
anything. Each held for the plan. Every fix below is in the specification and the RTL and, where it
defines behaviour at the ports, in the reference model.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - covered by
   * - Maps of 256 rows sent with MAP_ROWS = 512. Every map is cut by the next map start and never gives
       its last mask beat, so a corrected set or a STOP that waits for that beat is never applied.
     - Fixed. A dropped map ends at its framing error, which is a map boundary, and a waiting START or
       STOP is applied there. The set switches after a fixed drain.
     - +test=framing: short maps, then a corrected MAP_ROWS with START, then STOP
   * - A core reset of about 3 ns falls between two hclk edges. hclk sees neither the reset nor the
       dropped acknowledge, and the core leaves reset with a stale request.
     - Fixed. Each domain sees the other's reset through an asynchronous-assert synchronizer, each side
       drops its side of a handshake on the other's reset, and both resets last at least 16 ns with both
       clocks running, which covers detection and withdrawal on both sides.
     - +test=reset_sweep at minimum length in each cycle of a command and an event handshake, four-state
       reset simulation in tests/reset_x/
   * - The plan counted 14 cycles from the input's transfer edge to the output register's load, one edge
       before the output's transfer. Counted transfer to transfer it was 15.
     - Fixed. Latency is counted from the s_axis transfer to the m_axis transfer. The output register
       loads at edge 13, with tlast and the indices formed in parallel and the hit count off the path.
     - Latency checked on every mask beat, counted transfer to transfer
   * - After 500 rows of a 512-row map a complete map follows. It was open whether its map start is
       consumed by the error or begins the new map.
     - Fixed. A map start inside a map ends the old map with FRAME_ERROR and is row 0, beat 0 of the
       new map. The reference model follows this rule.
     - +test=framing, model self-test
   * - Map N's done event is in its handshake when a gap in map N+1 raises a framing error, which has
       nowhere to go.
     - Fixed. Map done and frame error have independent handshakes with their own pending flags, the hit
       count is held beside its flag, and a frame error during a busy handshake is queued.
     - +test=events with a framing error early in the map after a completed one
   * - STOP then START within one map, or START then STOP, have no defined result, and separate paths
       could reorder them.
     - Fixed. Both share one ordered crossing, a CTRL write waits while it is busy, and the last accepted
       command decides at the boundary.
     - +test=registers

Release 1.2 review
------------------

The plan for release 1.2 (identification register and spare cells, as an ECO on the release 1.1
database) was read against the requirements and the released design, without running anything.
Four faults were found and fixed in the plan before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - The scan shift simulation counts every SDFH of the netlist and fails unless the chain table
       lists as many. The ECO adds ``data_select[6]`` to the hclk chain and two spare flops in every
       spare group, so the 1.1 table is short, and the hclk chain, one flop longer, inverts the other
       way.
     - high
     - The ECO traces its own chain table from its database, with ``data_select[6]`` in place and the
       spare flops listed without a chain. The full_scan row and the integration notes give the new
       counts.
     - ``make CONFIG=cfar_eco1 scan-shift`` through every chain, and the same simulation with the 1.1
       table, which fails (run record *ECO 1*)
   * - 11
     - A configuration that names design.json reads the unpatched RTL, so no test reaches IDENT, and a
       design file that names copies under build/ fails the design check in a clean checkout. The
       bench is at its limit of twelve runs, and the four-state reset simulation has no
       ``cfar_revision`` and no tie-cell models.
     - high
     - designs/cfar_eco1.json names the patched copies, which ``make eco1-sources`` writes before every
       sign-off run and CI step on ``cfar_eco1``. The IDENT checks join existing runs. The reset
       simulation's change is one of the patches.
     - CI's lock, design, bench, mutants and coverage steps on ``cfar_eco1``, and
       ``make CONFIG=cfar_eco1 reset-x``
   * - 12
     - FF hold of release 1.1 was bound by QN-to-SI hops, which only the hold ECO stage mends. The
       ECO comes after that stage and adds two scan hops at ``data_select[6]``.
     - medium
     - The hold ECO stage runs again on the ECO's routed database, and the ECO's record gives FF hold
       on both hops in both modes.
     - The hold stage's report on the ECO database, and sign-off hold at FF on ``cfar_eco1``
   * - 13
     - For revision 1.2, minor bit 0 is joined to TIELO, so that pair's TIEHI drives nothing. A sweep
       drops it, and revision 1.3 would then need a new cell, so the change would not be metal-only.
     - medium
     - The wrapper marks both cells keep, and the ECO script places all 16 pairs itself after the
       sweep, dont_touch.
     - The ECO record's count of 32 tie cells, 16 with open outputs. The frozen check of the release
       1.3 ECO, which moves bit 0 to its TIEHI, passes base_layers (runs/eco2.rst).

Release 1.3 review
------------------

The plan for release 1.3 (DONE_OVERRUN and revision 1.3, by a metal-only ECO on the spare cells of the
release 1.2 database) was read against the requirements and the released 1.2 design. Five faults were
found and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - One release run builds and signs off three configurations. The release 1.1 sign-off beside the
       1.2 ECO's detailed route (26.3 GB) does not fit a 48 GB machine, as when the kernel killed a
       router in the 1.2 development build. Run one after another, the three take about 7 h, and the
       route stage alone differed by 32 minutes between the 1.1 and 1.2 runs.
     - high
     - One chain of about 5.3 h with a held-net ECO 2 route. The ECO copies are synthesized beside the
       1.1 build, and the earlier configurations' sign-off runs beside later stages, scheduled by
       measured memory as well as cores, with nothing large beside a detailed route. The release run
       starts at the start of a session.
     - The release 1.3 run record (runs/release_1_3.rst) with stage times, what ran side by side and the
       memory peak: the one chain took 3 h 43 min, the schedule's steps peaked at 27.2 GB (the 1.2 ECO's
       detailed route beside the 1.1 own checks), and two sign-off runs ran side by side. A third
       sign-off run (``--release`` on ``cfar``), started by hand beside them, took memory to 46.5 GB,
       and the kernel ended it by its OOM score; it was made again once they had ended.
   * - 15
     - The 1.2 incremental route moved 301 nets that the ECO did not touch (97 of them clock nets) and
       cost 0.96 ps of setup at SS and 0.70 ps of hold at FF. Release 1.2 has +12.6 ps of setup against
       the ECO's +12 ps and +6.52 ps of FF hold against +6 ps, and a metal-only ECO cannot win slack
       back by sizing, a Vt swap or a new buffer.
     - high
     - Held-net route only. Every net that the ECO does not change keeps its wiring, clock nets
       included, and the hclk leaf only gains a branch to the new clock pin. Failures of that route are
       mended at their cause, with no fallback to the incremental route. The check-only hold stage fails
       on setup at SS func under +12 ps as well as on FF hold under +6 ps.
     - The ECO record's count of untouched nets moved (aim 0) and the check-only hold stage on the ECO
       database, then sign-off setup and hold on ``cfar_eco2`` (runs/eco2.rst): no untouched net moved,
       setup +12.6 ps at SS and hold +6.52 ps at FF in the development build, and the same DEF and
       figures in the release 1.3 run (runs/release_1_3.rst).
   * - 16
     - The 1.2 bench and the four-state reset simulation expect IDENT 0xCFA0_0102, and the reset
       simulation names the ``cfar_eco1`` configuration. The stage-slack check leaves out only flops
       whose clock a TIELO drives, so the used spare flop, which keeps its spare name and now has an
       hclk clock, matches no stage and fails the check.
     - medium
     - Bench and reset-simulation patches in eco/eco2 with the 1.3 value, and the overrun checks inside
       an existing bench run. The stage table names the used spare flop in the hclk register stage.
     - The bench, the four-state reset simulation and the stage-slack check on ``cfar_eco2``, which
       pass in the development build (runs/eco2.rst) and in the release 1.3 run
       (runs/release_1_3.rst).
   * - 17
     - In release 1.2 the sign-off command's cells_added left out exactly the 16 revision ties with no
       connected pin. Moving minor bit 0 gives pair 0's TIEHI its first connection and leaves its TIELO
       open, so goals of 0 on cells_added and cells_removed could read 1 and 1 with no cell changed.
     - medium
     - base_layers in ``[frozen]`` shows that no cell or fill changed. cells_moved and cells_resized
       stay goals of 0, and cells_added and cells_removed are recorded, with the reason if they read 1.
     - An early ``signoff run --only frozen,goals`` on a database with only the tie move, and the frozen
       check on ``cfar_eco2`` (runs/eco2.rst). Both runs give cells_added 1 and cells_removed 1, and
       base_layers 0 changes, as do the sign-off runs of the release 1.3 run (runs/release_1_3.rst).
   * - 18
     - A handler reads STATUS, clears MAP_DONE and then reads HIT_COUNT. A map done at or just after the
       clear sets no DONE_OVERRUN, the handler reads the new map's count as the old one's, and the old
       count is lost with no sign.
     - medium
     - The interface gives the handler order (read HIT_COUNT, then clear MAP_DONE) and says that the flag
       covers only that order. The bench's poller follows it.
     - The bench's overrun checks inside an existing run, with the W1C of bit 2 swept over the cycles
       around a map done, in the events run (eco/eco2/bench.patch, runs/mutants.rst). The overrun rules
       are also cases of the model's self-test
       (eco/eco2/model.patch).

The review also found sound the overrun's priorities against the other STATUS bits, the bus reset
clearing the bit and the core reset keeping it, an ungated hclk leaf for the register, the read term
gated by the read phase, one tie move on V1 and M2 for minor revision 3, the logic fitting in two spare
groups, equivalence against the resynthesized copy with scan held off, and the retraced chain table.

Release 1.4 findings
--------------------

Release 1.4 mends how each domain sees the other's reset, by a metal-only ECO on the release 1.3
database. The first finding was raised against release 1.3, and the second came from working out the
mend.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - rst_core_n falls a few tens of ps before the hclk edge at which a map done is captured. hclk's
       view of the core reset asserts through its flops' asynchronous clear, so the capture term changes
       inside the setup window of its sinks. MAP_DONE, the HIT_COUNT clock gate and DONE_OVERRUN can
       each take a different value, and software reads a count that belongs to no map. The same holds
       for hresetn at the core's command capture (a mixed set is applied) and for ``hreadyout`` during a
       CTRL write, which then falls between hclk edges.
     - high
     - The views are plain two-flop synchronizers of the other pin, so they assert and release at edges
       of their own clock. Only the own synchronizers keep the asynchronous assertion.
     - The reset race simulation (tests/reset_race/), which fails on the release 1.3 RTL and passes on
       the release 1.4 RTL.
   * - 20
     - With the views synchronous, the core can still capture a command in the first clk_core edges
       after hresetn falls. The bus reset cleared the command type and the held set at its first hclk
       edge, so such a capture could take the defaults, a STOP nobody wrote, or a mix when that edge
       falls inside the capture's setup window.
     - high
     - The command type and the held set change only when a command is taken. A take needs a free
       crossing, so the core never captures while they change.
     - The reset race simulation, whose command case sweeps hresetn's fall over the clk_core cycles
       before the capture edge.

Bench runs
----------

The testbench is written from the specification, independently of the RTL. Every run that produces mask beats prints ``FIGURE latency_cycles``, and the
bank-ring access assertion is on in all of them.

=========================  ==================================================================
run                        content
=========================  ==================================================================
+test=workload             one 512-row map at full rate, ``FIGURE map_cycles``, activity for
                           power
+test=extremes_small       smallest windows and MAP_ROWS, constant and ramp maps
+test=extremes_wide        largest windows for TRAIN_SPAN, full-scale maps
+test=bins_sweep           settings changed between back-to-back maps, and every corner tap
                           position (the largest Co of each K with every Cg below it, every
                           other Co once)
+test=row_gaps             gaps between rows and after the last row
+test=framing              every framing error, short maps, corrected set and STOP after them
+test=registers            register map, reset values, access types, invalid sets, command order
+test=core_reset           rst_core_n alone in mid-traffic, access in the first cycle after
+test=bus_reset            hresetn alone in mid-traffic, access in the first cycle after
+test=reset_sweep          both resets at minimum length, alone and together, in each cycle of
                           a handshake, from a random start state
+test=events               events close together, W1C against an event, frame errors close
                           together
+test=random               random legal settings, data and gaps against the scoreboard
=========================  ==================================================================
