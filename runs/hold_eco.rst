Hold ECO after routing
======================

Release 1.0 met hold at FF by +4.3 ps, on two scan paths between neighbouring flops of
``bank_read_mux.output_register[1]`` (bits 92 to 91 and 93 to 95). The route stage's ECO had judged
them at +10.9 and +11.8 ps, because ``repair_timing -hold`` replaces the extracted parasitics of nets
near its changes by estimates (*Route at the frozen outline and its sign-off run*, Sign-off
figures). The chip needs +5 ps inside the
block, and the stage's timing may differ from sign-off's by 1 ps, so the margin is +6 ps at FF in both
modes, with setup at SS no lower than +13 ps and hold at SS and TT no lower than in 1.0.

``make eco_hold`` (flow/eco_hold.tcl) runs after the route stage on its filled database, final.odb,
and writes eco_hold.odb, which the hand-off stage reads. The stages before it are unchanged, and in
the release 1.1 run their placed and final DEF equal those of the release 1.0 run byte for byte. Each
round writes the database, extracts it in a session of its own, and times func and shift mode at FF
and SS in four sessions, one corner and one mode each, as sign-off times them (flow/hold_timing.tcl).
Every endpoint under +6 ps in any of the four is fixed, and the rounds stop when none is left, when a
round gains nothing, or after three. What the stage changed comes from comparing final.def with
eco_hold.def (flow/compare_def.py, reports/eco_hold_changes.rpt).

Buffers at the load pins
------------------------

The first version (commit 64cb9df) put a BUFx2_ASAP7_75t_R in front of each endpoint with
``insert_buffer -load_pins``, let the detailed placer put it in the free sites beside the flop with
every other cell locked, destroyed the wires of the two changed nets and routed them with
``global_route -start_incremental`` and ``detailed_route`` in the stage's own session. It ran in the
release clone on the 1.0 route (log of that run, not committed):

- The router stopped after 4 minutes on a net that had not changed::

    [ERROR DRT-1231] Pin window_unit.hit_lane\[1\].training_sum\[21\]$_DFF_P_/SE does not have access point

  The stage then destroyed that net's wires too (net13981, 41 scan-enable pins) and ran the router
  again, which went on.
- The second pass left 307 markers after its first iteration (108 M1 and 177 M2 spacing), 285 after
  the next two, 4 after the fourth and none after the fifth. It took 32 minutes, and the stage 51.
- The comparison found 2 new cells, 2 new and 2 reconnected nets, no moved cell, and 206 other nets
  with new wires, rerouted by the router on its own.
- Hold at FF rose to +6.52 ps, but setup at SS fell from +13.56 to +12.62 ps. We did not trace which of
  the 206 nets took it, because the fix below needs no routing at all.

Slower launching registers
--------------------------

Both paths run from the QN of one SDFHx1_ASAP7_75t_L straight into the SI of the next, with no cell
between. The stage now gives the register that launches each endpoint under the margin the next slower
threshold voltage (SLVT to LVT to RVT). The flavours share footprint and pins, so nothing is placed or
routed, and the GDS takes the RVT cell's layout. A register is left alone, and the stage says so, when
the path starts at a port, the register is already RVT, or any of its pins has less than 40 ps of setup
slack. The two registers had 565 ps.

Since release 1.2 the stage stops with an error when any endpoint is still under the margin after its
last round, naming it with the reason it was left alone (or the round limit), so that a later change
cannot lose the margin unseen. It was seen to stop on a scratch copy of the release 1.1 database with
the margin raised to 8 ps: ``ahb_regs.window[7]$_SDFF_PP0_/D`` at +7.83 ps, launched from port
``hwdata[7]``. At the 6 ps margin the stage rebuilt the release 1.1 database byte for byte.

The release 1.1 run (commit 5d793c1) swapped ``bank_read_mux.output_register[1].word_register[92]``
and ``[93]`` from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R in one round, and the second round found no
endpoint under the margin. From reports/eco_hold.rpt, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, FF
     - 211.86
     - 211.86
     - 4.27
     - 7.22
   * - func, SS
     - 13.56
     - 13.56
     - 15.28
     - 15.28
   * - shift, FF
     - 1542.77
     - 1542.77
     - 4.27
     - 7.22
   * - shift, SS
     - 1166.00
     - 1166.00
     - 15.28
     - 15.28

The comparison reads ``2 resized`` and nothing else: no new, removed or moved cell, and no net with new
pins or new wires. The worst hold at FF is now the scan input of ``stream_out.m_axis_tdata[12]``,
which 1.0 already had at +7.22 ps. The stage took 500 s on 8 threads.

Not covered here
----------------

- The stage times FF and SS only. TT comes from sign-off (*Release 1.1 run*).
- The swap is kept to registers whose every path has setup to spare. An endpoint launched from a port,
  or from an RVT register, would be reported and left, and no such endpoint was under the margin.
