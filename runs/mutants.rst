Mutants
=======

``signoff run signoff/cfar.toml --only mutants`` draws 30 mutants over all modules and 20 more in
control logic. Commit 1200c7e moved the draw, because the reset synchronizer gained the scan_mode
term, and on that commit the control draw fell below its bar (run with ``-j 3``, 643 s):

.. list-table::
   :header-rows: 1

   * - draw
     - caught on 1200c7e
     - caught on 12736e9
     - caught on 8260beb
     - bar
   * - all
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 26
   * - control
     - 13 of 20
     - 14 of 20
     - 15 of 20
     - 14

The figures after are those of ``--only lock,design,bench,mutants,coverage`` on commit 12736e9, in
which the mutants check took 694 s and the whole run 697 s with ``-j 3``. Coverage stood at 100% of
lines and branches, and the bench runs took 22.2 s of processor time in all.

Commit 8260beb added the SRAM read schedule check described below, which catches mutant 110. The
figures for it come from ``--only design,bench,mutants,coverage -j 2`` on 8260beb (out folder
``m110``), in which the mutants check took 803 s. The same command on 35344f9, run just before on the
same machine, gave 28 of 30 and 14 of 20 on the same 50 mutants, with 110 the only verdict that
changed. Coverage stayed at 100% of lines
and branches. The twelve bench runs took 17.0 s of processor time, against 16.4 s on 35344f9, well
inside the 40 s budget.

Checks added for survivors
--------------------------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - check added, run
   * - 8277a0f
     - 7
     - detection clock gate of the output stage always open
     - the hit-mask outputs must hold still once no map is in flight, all runs
   * - 8277a0f
     - 12
     - the core's view of the bus reset stuck in reset when scan_mode is 1
     - a scan_mode section at the end of bus_reset, where each synchronizer follows its pin
   * - 8277a0f
     - 18
     - one role-select term of the bank ring (step 5, bank 9) stuck at 0
     - three gapless 20-row maps that test beat 0 at every row step, bins_sweep
   * - 8277a0f
     - 21
     - one head-register bit (bit 23 of column 2) stuck at 0
     - a 100-row full-scale map that sets bits 23 and 24 of the table in the low columns,
       extremes_wide
   * - 8277a0f
     - 110
     - the command request falls after one hclk cycle
     - a STOP timed at eight delays around a map's last beat with a START waiting, registers
   * - 12736e9
     - 110
     - the chip enable of bank 5 always high, so the bank reads at every edge
     - every SRAM read must be one that the read schedule makes for the beat that may arrive, all runs
   * - 1200c7e
     - 107
     - the first stage of the core's bus-reset synchronizer stuck at 1, so the core's view of the
       bus reset ends one clk_core edge early
     - a bus reset timed so that hresetn rises just after the second, then the third, clk_core edge
       before a map's tlast edge. The map done must be lost in the first case and reach STATUS with
       its hit count in the second (bus_reset)

The failing run of 107 is shown below. The failing runs of the checks for the 8277a0f draw are not kept
in this record. For 107 we built the bench on the copy of the design that holds the whole draw
(``build/signoff/cfar/mutants/mutated.v``) and ran ``+test=bus_reset``
with ``+signoff_mutant=107``::

    BENCH FAIL edge 15623 at 15622.650 ns: map done at the second core edge after hresetn rises:
    STATUS 00000005 HIT_COUNT 174, expected lost

With no mutant on (``+signoff_mutant=150``) the run passes, also from a start of all ones.

The same run also checks the synchronizers under scan_mode. A reset pin pulsed in scan mode must leave
both flops of each synchronizer set, so the first transfer after scan_mode falls finds the domain out
of reset: a SCALE write is taken after an hresetn pulse, and a START takes no wait state after an
rst_core_n pulse. Built with the synchronizer from before 1200c7e, whose flops the pin clears in scan
mode, both checks fail::

    BENCH FAIL edge 13375 at 13374.650 ns: write at the first hclk edge after scan_mode falls,
    hresetn pulsed in scan mode: SCALE 00000000
    BENCH FAIL edge 13443 at 13442.650 ns: START at the first hclk edge after scan_mode falls,
    rst_core_n pulsed in scan mode: 1 wait states

SRAM read schedule
~~~~~~~~~~~~~~~~~~

The mutant runs simulate a flattened copy of the design, one module ``cfar`` whose internal nets are
renamed, so only the ports and the SRAM models can show a mutant there. The design check also rejects
any reference into ``dut`` and any ``bind`` in the bench (a trial reference to
``dut.core_reset_sync.stage_second`` failed it with ``bench/inside``), and gatesim builds the bench
with the same defines and plusargs as the RTL runs. Mutant 110 changes no port, but its bank reads at
every edge, and the macro model sees that.

The project's model of fakeram_256x128 now queues every access it takes (instance name, write enable,
word) in a package, ``fakeram_trace``, and the bench empties the queue at each falling clk_core edge.
The bench cannot name the instances, so it learns the bank of each one from its writes. A write of word
b belongs to the beat of word b accepted five edges earlier, and that beat's row w gives bank w mod 10.
Each read is then judged against the beat that may arrive at that edge, as the specification gives it
in *Table builder and bank ring*:

- outside a map no bank is read
- in row w at beat b, the banks of rows w-(Ro-Rg), w-Ro, w-Ro-1, w-Ro-Rg-1 and w-2Ro-1, and of row w-1
  from beat 5 on, are read where the row is not negative, all at word b

An edge is not judged if rst_core_n has fallen since the edge before it, because the chip enables of
that edge were registered before the reset. All twelve runs pass on the RTL, judging between 48,933
and 776,709 reads each.

On mutant 110 the check fails at the first judged edge after the power-up resets, before any map.
The mutants check recorded it on ``+test=extremes_small``::

    BENCH FAIL edge 61 at 61.000 ns: macro cfar_tb.dut.bank_ring.ring[5].memory.macro read word 0, and
    the schedule reads no bank (no map in progress)

We also built the bench on the mutants check's ``mutated.v`` of the 35344f9 run and ran
``+test=workload`` and ``+test=bus_reset`` with ``+signoff_mutant=110``, which failed with the same
line, and with ``+signoff_mutant=150``, which passed. To see the rule inside a map fail as well, a
trial build of the bench (not committed) took the row above from the head register up to beat 5
instead of beat 4. On the RTL, ``+test=bins_sweep`` then failed at beat 5 of rows 1 and 2, its first
two lines::

    BENCH FAIL edge 542 at 542.000 ns: macro cfar_tb.dut.bank_ring.ring[0].memory.macro read word 5, and
    the schedule reads no bank (row 1 beat 5)
    BENCH FAIL edge 798 at 798.000 ns: bank 1 read word 5 at row 2 beat 5, and the schedule reads banks 0
    (macro cfar_tb.dut.bank_ring.ring[1].memory.macro)

The package first stood in the bench. The design check passed that (14 of 14 items), but the model
then no longer builds without the bench, as the macros check builds it, with ``fakeram_256x128`` as
the top. Verilator, run by hand with the command line of that build from the release run, on a copy
of the tree in the build folder, printed::

    %Error: /var/cache/wt-m110-build/scratchA/sim/fakeram_256x128.v:19:7: Package/class for ':: reference'
    not found: 'fakeram_trace'

The package therefore stands in the model's own file, ahead of the module, and the same build passes.
The design check passes it with ``bench/inside`` at 0 places and ``rtl/system_tasks`` at 0 system
tasks. The trace changes no pin of the model, and the coverage check leaves models out.

CI then failed in the four-state reset test, whose Icarus Verilog build of the model printed
``sorry: Unpacked structs not supported`` and a syntax error at the package-scoped call. In f292fb0
the package holds three parallel queues and the module imports it, the scan shift simulation is built
with ``-g2012`` as well, and both Icarus builds pass (tests/reset_x, and tests/scan_shift on the release
1.0 hand-off netlist). ``signoff run --only design,bench,coverage,mutants,macros,gatesim,power -j 6``
on f292fb0 with the release 1.0 layout passed all seven checks, with the same draw as on 8260beb
(28 of 30, control 15 of 20).

Survivors
---------

These are the survivors of the draw on 8260beb, which is the draw of 1200c7e less mutants 107 and 110.
For each one we give the argument that it changes no port or SRAM read under the operating conditions
of the specification. These are arguments, not runs.

- 10: the test enable of the corner unit's clock gate inverted, so its delay lines shift while idle
  (and, with scan_en high, are gated like the others). The detection gate opens with the map and
  stays open through the drain, and a new map refills the delay lines long before its first mask
  beat, so the extra shifts are never used.
- 25: one partial OR of the ``above`` mux stuck at 0. The draw's text does not give the bit. In the
  mutated copy of the release run's sign-off (``build/signoff/cfar/mutants/mutated.v``) the mutant's
  select bit clears the OR of banks 0 to 5 in the chain whose terms are bit 126 of each bank word,
  which is lane 3, bit 30 of the table word, the same place as mutant 26 of the earlier draw. Bits 25
  to 31 of the table reach no output, because every difference downstream keeps 25 bits (D_o, D_g) or
  16 bits (R).
- 90, 96: the map-done hit count loads, or a new request rises, while the previous map-done handshake
  is still busy. Maps are at least 1,792 clk_core cycles apart and the handshake ends within about
  30, so no map done meets a busy handshake at the specified clocks. With hclk slower than about
  1.7 MHz a second map can end within one handshake. The specification (*Events*) now sets 10 MHz as
  the lowest supported hclk rate, so the run below lies outside it and no test is written for it.
- 99: the hclk side's "request seen low" flag for the map-done request forced set. The flag matters
  only if the synchronized request is still high at the first hclk edge after hclk's view of the core
  reset ends. The core drops its request at its first edge in reset and raises no event until a START
  has been taken, which hclk holds until that view has ended. A reset of the minimum length (4 hclk
  periods, at whatever rate hclk runs) leaves at least two hclk edges between the drop and the end of
  the view, also under scan_mode, where the view follows the pin, so the unmutated flag is always set
  by then.
- 101: the reset term of one bank output-register gate inverted, so that gate is open outside reset
  and follows the bank read in reset. The register is reloaded every cycle, and the rotation mux
  selects a bank's register only in the cycle after that bank was read.
- 106: bit 1 of the builder drain counter forced set outside reset, so the counter never reaches zero
  and the builder gate stays open. The builder clears its carry as the first beat of each row enters
  the prefix stage, and nothing it computes while idle is written, because the bank writes follow the
  accepted beats.

In an earlier draw the same changes stood as 26 (the ``above`` mux at lane 3, bit 30), 105 (the
builder gate always open) and 108 (one chip enable always on, the change that 110 made here).

Map done with a slow hclk
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran two 7-row maps back to back with hclk at 1,000 ns, polling STATUS and HIT_COUNT while they
ran. The maps ended at 5,593.5 ns with 181 hits and at 7,385.5 ns with 26 hits, the second while the
first map done's request was still high. STATUS showed MAP_DONE once, and HIT_COUNT read 181 at every
read up to 91.8 us, so the second map's count never reached the bus. The core holds
``done_hit_count`` while ``done_request`` is high and sends the queued map done with the held count
once the first handshake ends. That is not what software expects of HIT_COUNT, so the specification
gives 10 MHz as the lowest supported hclk rate, which leaves a margin of about six over this run's
1.7 MHz, and the RTL is unchanged.

Release 1.2 draw
----------------

The mutants of ``cfar_eco1`` are drawn on the patched copy (build/cfar_eco1/src, commit 1821b61),
with the bench patch's IDENT checks. The run of ``--only design,bench,coverage,mutants`` caught 26 of
30 (bar 26) and 15 of 20 in control logic (bar 14), and CI on a clean clone of b6dd1cc gave the same.
The 1.1 sources in the same CI run gave 28 of 30 and 15 of 20.

- Mutant 24, ``data_select[6]`` stuck at 0, is caught (``+test=extremes_small`` reads IDENT after the
  power-up resets).
- Mutant 3, bit 15 of the IDENT read term stuck at 0, survives. Bit 15 of 0xCFA0_0102 is 0, so the
  mutant changes no output, but the proof leaves the tie-cell instances out and cannot show it. No
  test can catch it.
- Mutant 29, ``beat_reach[2]`` stuck at 0 in the bank ring's ``next_cell``, survives. It changes no
  output in func mode (*Mutant 29* below). Sign-off set it aside by rule in 1.1, and on the patched
  copy the same analysis gives no verdict, so here it counts. This is the draw's second survivor more
  than in 1.1, and it leaves no margin on the bar of 26.
- Survivors 10, 25, 90, 96, 99, 101 and 106 are those of 1.1, argued above.

The IDENT checks were seen to fail on a copy whose IDENT reads 0xCFA0_0101 (every run that reads
IDENT) and on the 1.1 RTL (``narrow reads of IDENT give 00000000``), and on three scratch edits of the
decode and read gating.

Release 1.3 draw
----------------

The mutants of ``cfar_eco2`` are drawn on its patched copy (build/cfar_eco2/src, the patches of
commit 101490b). ``signoff run signoff/cfar_eco2.toml --only mutants,coverage -j 4`` caught 26 of 30
(bar 26) and 15 of 20 in control logic (bar 14), with 100% of lines (577) and branches (195) covered.
The survivors are the nine of the release 1.2 draw under new numbers: 4 (bit 15 of the IDENT read
term, 0 in 0xCFA0_0103 too, the 1.2 draw's mutant 3), 10, 25 and 29 in the draw, and 90, 96, 99, 101
and 106 in the control draw, each argued above. There is still no margin on the bar of 26.

No mutant of the draw falls in the DONE_OVERRUN logic. The bench's overrun checks were therefore seen
to fail on six edits of a scratch copy of rtl/cfar_ahb_regs.v instead, each caught:

.. list-table::
   :header-rows: 1

   * - edit
     - failing runs
   * - a W1C of bit 2 at the map-done edge does not suppress the set
     - events
   * - a W1C of bit 5 wins over the set
     - events
   * - the core reset clears the bit
     - core_reset
   * - no bus reset of the bit
     - bus_reset, and the four-state reset simulation (``STATUS read 000000X0 after reset``)
   * - the read term not gated by the bus reset
     - bus_reset
   * - every map done sets the bit
     - registers, core_reset, bus_reset, events

Release 1.4 draw
----------------

The mutants of ``cfar_eco3`` are drawn on its patched copy (build/cfar_eco3/src). On a first version of
the patches, not committed, in which the held set still took its defaults at a bus reset edge,
``signoff run signoff/cfar_eco3.toml --only mutants,coverage -j 3`` caught 25 of 30 (bar 26) and 15 of 20 in control. The draw held the same 30 mutants as on the 1.3 copy
(``--only mutants`` on ``cfar_eco2`` in the same build, 26 of 30), and the one verdict that changed was
mutant 8: a constant bit inverted in the guard-left corner tap's base decode, so that base 49 (GUARD_BINS
20 with OUTER_BINS 21 to 24) compares against 53 and selects nothing. On the 1.3 and 1.1 copies only
``+test=reset_sweep`` catches it, from its random start state, and on the 1.4 copy, whose held command
settings are no longer cleared by the bus reset, that run no longer meets the setting.

``+test=bins_sweep`` now ends with back-to-back maps that put every corner tap at every position that a
valid setting reaches: the largest Co of each K with every Cg below it (78 maps at Ro 3), and every other
Co once (17 maps at Ro 4). They reach all 92 reachable tap bases, against 21 before. Built from the
check's mutated copy with ``+signoff_mutant=8``, the run fails at the Co 24, Cg 20 map::

    BENCH FAIL edge 171900 at 171899.500 ns: mask beat row 3 column 36: expected tdata 00c241 tlast 0,
    got tdata 00c243 tlast 0

and with ``+signoff_mutant=150`` it passes (108 maps, 37,888 mask beats). The run now takes 5.5 s of
processor time (1.0 s before), and the twelve runs 23.3 s on ``cfar_eco3`` and 24.8 s on ``cfar``,
inside the 40 s budget. On the patches of commit ca22fcb, whose held set has no reset, the draw gains
one mutant (``command_outer_bins[0]`` stuck at 0, caught) and renumbers the last three. With the new
bench it is 26 of 30
(survivors 4, 10, 25 and 30, the last being the 1.3 draw's 29) and 15 of 20 in control, and coverage
passes. The 1.1 draw is 28 of 30 with the new bench. There is still no margin on the bar of 26.

Mutant 29
~~~~~~~~~

The mutant clears ``role_cell[2] & beat_reach[2]`` in ``next_cell`` (rtl/cfar_bank_ring.v, line 214).
``role_cell[2]`` is set only in the cycle after ``cfg_outer_rows`` held 2. With ``scan_en`` at 0,
OUTER_ROWS reaches ``cfg_outer_rows`` only through a START that the settings check accepts. The held
command settings load only at a START taken with ``settings_valid``, which needs OUTER_ROWS of 3 or 4
on the full 8-bit field, the core copies them when it captures the command, and both registers are 3
after their resets. ``role_cell[2]`` is therefore 0 from the first clk_core edge after the resets, the
term is 0 with or without the mutant, and the mutant changes no output in func mode.

It can change an output only while ``scan_en`` is high. The test enable opens the clock gates of
WINDOW, of the held command settings and of the settings in use (the specification's *Clock gating*),
so the held settings then load WINDOW at every hclk edge and an OUTER_ROWS of 2 can reach the core
behind a START that was checked with another value. With ``cfg_outer_rows`` at 2, a map of 5 rows or
more would read a zero cell row for every tested row. A bench run that catches the mutant would have
to hold ``scan_en`` high in func mode and leave OUTER_ROWS 2 in the held settings when the core
captures the START. The specification holds ``scan_en`` at 0 in func mode (*Clocks, modes and scan*),
``[[inserted]]`` holds it at 0 for sign-off, and in the netlist the same pin selects the scan path, so
gatesim would fail such a run. No test is written, and the argument above stands in place of one.

The 1.1 logs do not show that the mutant changes no output. Sign-off first gives every mutant a
combinational screen. It builds a miter of the design with and without the mutant over every output,
every input pin of the cut-out instances (the ten macros and the clock gates) and every register
clock, and solves it for one step from any state of the registers that it could not match. For 29 the
screen found a difference, as it does for every mutant that the bench catches. The bench runs then
passed, and the mutant was set aside without proof under the rule for a change that shows only when a
clock gate's test pin rises (``signoff help function``, *mutants*). A model check that follows the
mutant's difference through the design proved that it reaches no output with ``scan_en`` held at 0 and
the macros taken as RAMs. The same check without those assumptions stopped at its processor limit
with no verdict. From the release 1.1 ``--release`` run (mutants/proofs in its out folder
build/signoff/release)::

    proof29.log          ======== ABC command line "read_blif proof29.blif; strash; miter proof.aig;
                         scleanup; &get; &lcorr; &scl; &put; orpos; comb; cone -O 0; dsat -C 1000"
                         SATISFIABLE    Time =     0.01 sec
    spread29.log         Property proved.  Time =     0.01 sec
    spread29_strict.log  6 : 0 91 526 309 31 25 449    271   379     13.39 sec   (last line)

The console log of the release 1.1 sign-off run at 5d793c1 gives the check's note::

    note: all: set aside by rule, without proof, and redrawn: 29. Each changes only a RAM's idle pins,
    unused reads or order of words, or scan mode

Sign-off does not pick the proof by the mutated file. The sequential proof (``dprove``) runs only for
a survivor of the bench runs that the set-aside analysis leaves without a verdict, and it writes the
same proof29.log as the screen. The installed tool's mutants check gives this order, and so do the log
times (on the 1.1 sources in the release 1.2 run, proof29.log at 07:31, then spread29.log at 07:37).
In 1.1 the analysis closed, so the log kept the screen. On the patched copy the analysis stopped at
its processor limit of 16 s with no verdict, and the sequential proof then reached its frame limit.
From the release 1.2 run (build/signoff/cfar_eco1/mutants/proofs)::

    spread29.log         6 : 0 155 55 13 25 15 638    6   462     12.07 sec   (last line)
    proof29.log          ======== ABC command line "read_blif proof29.blif; strash; miter proof.aig;
                         scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500"
                         No output failed in 7 frames.  Time =     0.00 sec
                         Reached limit on the number of timeframes (8).

Why the analysis closes on the 1.1 sources and not on the patched copy was not found. The ECO changes
neither the bank ring nor the path from WINDOW to ``cfg_outer_rows``. The logs were read for every
kept run on the 1.1 sources (seven, among them the release 1.1 ``--release`` run and both ``cfar``
runs of release 1.2), which all end as above, and for every kept run on the patched copy (six, among
them both ``cfar_eco1`` runs of release 1.2), which all end as above too. The out folder
of the release 1.1 sign-off run at 5d793c1 is no longer kept, so only its console log was read. No
proof was run again for this record.

Not run
-------

The 8260beb run held no gate-level simulation, because its build had no netlist. The gatesim check
on f292fb0 ran the bench on the synthesized and routed netlists of release 1.0 and passed. The read
schedule check takes the instance names from the model and the banks from the writes, so the
netlists' names do not matter to it. The lock check was in neither run.
