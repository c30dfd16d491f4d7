Hand-off views of the third route
=================================

These are the views of the third-route layout (commit 27aff07), from the hand-off database rebuilt at
135b7fa, as ``make views`` writes them into build/cfar/views. None of them is committed.

Contents
--------

==============  ===========================================================  =====================
file            contents                                                     written by
==============  ===========================================================  =====================
cfar.odb        routed hand-off database (a link to build/cfar/handoff.odb)  Makefile
cfar.gds        layout (a link to build/cfar/final.gds)                      Makefile
cfar.lef        abstract with the L outline, pins and obstructions           flow/views.tcl
cfar.v          netlist without taps and fill                                flow/views.tcl
cfar.spef       parasitics from OpenROAD's extraction rules                  flow/views.tcl
cfar_func.sdc   plain SDC of the functional mode                             flow/view_sdc.tcl
cfar_shift.sdc  plain SDC of the scan shift mode                             flow/view_sdc.tcl
cfar_SS.lib     timing model at SS, func mode                                flow/view_liberty.tcl
cfar_FF.lib     timing model at FF, func mode                                flow/view_liberty.tcl
==============  ===========================================================  =====================

The LEF gives a 330.48 x 165.24 um box. Every occupied layer up to M7 is blocked over two rectangles,
0 to 82.62 um over the full width and 82.62 to 165.24 um up to x = 198.288 um, so the north-east notch
(132.19 x 82.62 um) stays free for the integrator's SRAM stack. M8 and M9 carry no obstruction. We
checked every pin shape against the outline, and each lies on it:

==========================================  ====================  ==========
pins                                        edge                  layers
==========================================  ====================  ==========
power stream (s_axis_*)                     notch, vertical edge  M4, M6
hit mask (m_axis_*), clk_core, rst_core_n   south                 M5, M7
AHB-Lite, hclk, hresetn, scan ports         west                  M4, M6
VDD, VSS (30 and 31 straps)                 over the core         M7
==========================================  ====================  ==========

Plain SDC
---------

Before this change the views held one SDC, of the functional mode only, written at SS alone. The
constraints that sign-off reads source cfar_clocks.sdc and the sign-off command's port-budget helper,
so a chip's STA cannot read them as they stand. flow/view_sdc.tcl now reads the constraints of each
mode in signoff/cfar.toml on the hand-off database and its SPEF, and writes them with write_sdc. The
helper's ``at_mean_arrival`` calls then stand as literal ``-reference_pin`` options. The script scans
the output against a list of standard SDC commands and object queries, and fails on anything else and on
any ``$``, ``;`` or ``::`` outside a braced name. None was found. It adds ``sdc_version``, ``set_units``
(ps, fF, kOhm) and ``set_operating_conditions -analysis_type on_chip_variation``, which write_sdc leaves
out, and it writes the SRAM derates once where write_sdc repeats them for each corner's copy of the
library.

Sign-off chooses the reference register separately at each corner, and a plain SDC can name only one.
The script loads SS, TT and FF together, so the helper picks the register nearest the mean arrival at
all three. This cost up to 1.4 ps against sign-off at any one corner on the third route, and up to 2.3 ps on
the frozen outline.

Clock gates in shift mode
-------------------------

The first readback of shift mode at SS gave a setup slack of 1042.66 ps and a hold slack of +9.09 ps,
against sign-off's 1051.90 ps and -4.43 ps. The kit's ICG cells have a falling arc with the condition
``(ENA) + (!ENA * SE)``. Once scan_en holds SE at 1 the condition is constant 1, and OpenSTA then
disables the unconditional rising arc next to it::

  CLK -> GCLK combinational
    Disabled by constant, cond_default
    ^ -> ^ 0.00:0.00

Every register behind a clock gate then had no capturing edge, in the readback and also in the session
that wrote the SDC. That session therefore chose the reference registers among the ungated ones
(bank_read_mux.above[55] for clk_core, where sign-off took corner_unit.corner_tap[2].source[488]),
and the removal check of core_reset_sync.stage_first read +9.09 ps in place of -4.43 ps. Setting
``sta_cond_default_arcs_enabled`` to 0 did not change this. The views stage now makes run-time copies
of the kit's sequential libraries in build/cfar/kit without that condition, and both the SDC writer and
the readback read them. Functional mode is unchanged by the copies, since SE is 0 there.

Readback against sign-off
-------------------------

tests/views/readback.tcl (``make readback``, also run by ``make signoff``) reads in a fresh sta
session for each mode and corner the kit's Liberty, the SRAM's view, cfar.v, cfar.spef and the plain
SDC, and nothing else. It enables recovery, removal and clock-gating checks, which a sign-off timer makes
by default, and compares the worst setup and hold slack with the ``worst`` lines of sign-off's
timing/MODE/CORNER/sta.tsv. The limit is 2% of the shortest clock period of the main mode, which is
20 ps. A share of the slack cannot serve as the limit, because the slack can be near zero or negative.

The figures are from the stored sign-off run of the same layout, in ps.

=====  ======  =========  =============  ==========  ========  =============  ==========
mode   corner  setup      sign-off       difference  hold      sign-off       difference
=====  ======  =========  =============  ==========  ========  =============  ==========
func   SS      10.655     10.655         0.000       13.768    13.768         0.000
func   TT      161.569    162.608        -1.039      7.413     7.413          0.000
func   FF      236.851    236.619        +0.232      2.061     2.061          0.000
shift  SS      1053.243   1051.895       +1.348      -3.548    -4.432         +0.884
shift  TT      1340.176   1341.214       -1.038      -8.465    -7.086         -1.379
shift  FF      1494.433   1494.080       +0.353      -8.165    -8.842         +0.677
=====  ======  =========  =============  ==========  ========  =============  ==========

The differences are consistent with the shared reference register. The negative hold in shift mode is
the removal miss of this layout, which the RTL change of 1200c7e later removed. With the clk_core period of a copy of
cfar_func.sdc changed from 1000 to 1100 ps, the check failed as it should::

  READBACK func  SS setup    110.655 ps, sign-off     10.655 ps, difference +100.000 ps (limit 20.0): FAIL
  READBACK func SS FAIL: readback differs from sign-off by more than 20.0 ps

It also failed, with exit status 1, on a missing SDC, on a reference pin that matches nothing and on a
missing sign-off folder.

Liberty views
-------------

The models are written from build/cfar/view_liberty.sdc, which is cfar_func.sdc without the
``set_driving_cell`` lines of clk_core and hclk. The driving cell puts 23.2 ps on the clk_core port at
SS. The earlier constraints/cfar_views.sdc took the driving cell off through an internal command of the
timer, and its models had clock-to-output arcs longer than the new ones by a median of 10 to 11 ps at
SS and 5 ps at FF (at most 11.9 and 6.2 ps), with the same setup and hold arcs. Each corner is still
written in a session of its own.

On the frozen outline
---------------------

``make signoff`` wrote the views again on the layout of runs/frozen_route.rst (sign-off at commit
eb5c704) and ran the readback after the sign-off command. The LEF gives a 339.12 x 169.56 um box with
the notch of 135.65 x 84.78 um free. In ps:

=====  ======  =========  =============  ==========  ========  =============  ==========
mode   corner  setup      sign-off       difference  hold      sign-off       difference
=====  ======  =========  =============  ==========  ========  =============  ==========
func   SS      13.557     13.557         +0.000      16.069    15.280         +0.789
func   TT      158.532    159.900        -1.368      10.118    10.118         -0.000
func   FF      211.422    211.857        -0.435      4.269     4.269          -0.000
shift  SS      1168.275   1166.004       +2.271      16.069    15.280         +0.789
shift  TT      1408.964   1407.596       +1.368      10.118    10.118         -0.000
shift  FF      1543.203   1542.768       +0.435      4.269     4.269          -0.000
=====  ======  =========  =============  ==========  ========  =============  ==========

Every mode and corner is within 2.3 ps of sign-off. The shift mode has no removal arc on this layout.
The release run (runs/release.rst, commit 8427665, empty build folder) built the same views and gave
the same readback figures in all twelve rows.

Not checked
-----------

- On the third route, ``make views`` ran on a copy of the hand-off database with ``-o handoff -o gds``,
  and the readback was compared with the stored sign-off output of that layout. On the frozen outline
  it ran inside ``make signoff``.
- The plain SDC was read back only in OpenSTA. Its standard form rests on the list of commands in
  flow/view_sdc.tcl, not on a second timer.
- The Liberty models were not read into a top level or compared with flat timing. TT has no model.
- The LEF was checked for its outline, pin edges and layers, but it was not read by a chip-level
  placer or DRC.
