Flat timing with a top level
============================

``make flat-timing`` times the hand-off netlist and SPEF of cfar flat under a small top and sets the
block's worst paths in that run beside those of the block timed alone. We ran it on the release 1.0
database (the build of commit 8427665, views in build/cfar/views) with the check of commit 4af33b5, on
cores 8 to 10::

    make flat-timing BACKEND_CPUS=8-10 NUM_CORES=3

It runs eight sta sessions, the block alone and the flat top in both modes at SS and FF, and took 6.5
minutes.

The check is one of the own checks of ``make signoff``, and it ran there on the release 1.1 build
(commit 5d793c1, *Release 1.1 run*) and passed::

    FLAT PASS func FF: internal hold 7.22 ps in the flat run (block alone 7.22 ps, difference +0.00 ps)
    FLAT PASS shift FF: internal hold 7.22 ps in the flat run (block alone 7.22 ps, difference +0.00 ps)
    FLAT PASS: no internal hold below zero in the flat run

In func mode its port rows and clock figures equal those of the 1.0 database below, and the internal
hold at FF is +7.22 ps alone and flat, where 1.0 had +4.27 ps.

The top
-------

tests/flat/top_netlist.py writes the top into build/cfar/flat at run time, from the port list of cfar.v
and the func SDC:

- Each clock enters on a top port of its own name and passes a root buffer (BUFx4_ASAP7_75t_R). From
  there a BUFx4_ASAP7_75t_R, the SDC's driving cell, drives the block's clock port, and a branch of
  BUFx4_ASAP7_75t_R (10 on clk_core, 4 on hclk) and a BUFx16f_ASAP7_75t_R drive the top registers.
- Every other port except scan_en and scan_mode has a DFFHQNx1_ASAP7_75t_R on the top, clocked by the
  clock of its SDC budget. Inputs are launched through a BUFx4_ASAP7_75t_R, the SDC's driving cell, and
  outputs are captured without a buffer. rst_core_n is launched on clk_core and hresetn on hclk. There
  are 200 top registers in all.
- scan_en and scan_mode are top ports, held by the SDC's case analysis.

OpenSTA reads the block's SPEF with ``read_spef -path u_cfar``, but it does not join the block's port
nets to the top's nets, so these nets lose their parasitics. Read that way, the clock port's slew was
9.8 ps at FF instead of 22.1 ps. The generator therefore writes the 198 port nets of the block's SPEF
again as nets of the top, with the port node on the top pin and the SDC's 5 fF added on every output.
The top's own nets have no parasitics. The session fails if a pin inside the block has none.

The flat session reads the mode's hand-off SDC and gives the top its clocks, uncertainties, derates,
case analysis and clock-crossing bounds as they stand. The reset exceptions are applied through the
block's reset pins. Port budgets, driving cells and loads are left to the top's registers. Two kinds of
delay are then assigned to top nets:

- The wire from the branch's last buffer to the top registers brings their clock arrival (the midpoint
  of early and late) to the mean arrival at the block's registers. The buffers fell short by 20.4 ps on
  clk_core and 7.7 ps on hclk at SS, and by 39.5 ps and 11.0 ps at FF.
- Each wire from an input's top register to its driver, and from an output pin to its top register,
  gets a late delay only, so that the top side of the path takes exactly the budget on the setup side.
  The budget counts from the top register's clock pin, and on outputs it includes that register's
  setup time. The early side has no wire, so hold sees the bare register next to the pin.

The block alone is timed as ``make readback`` times it, with cfar.v, cfar.spef and the mode's plain SDC
in a fresh session for each corner and with recovery, removal and gating checks enabled. It repeats
sign-off's worst hold at FF (+4.27 ps) and the readback's at SS (+16.07 ps). Its port figures differ
from those of ``make port-slack`` by up to 2.3 ps, because the plain SDC names one reference register
for all corners (*Hand-off views of the third route*, Plain SDC).

Clocks
------

.. list-table:: Clock ports, func mode, ps
   :header-rows: 1

   * - figure
     - SS alone
     - SS flat
     - FF alone
     - FF flat
   * - clk_core port slew
     - 45.9
     - 45.9
     - 22.1
     - 22.2
   * - hclk port slew
     - 31.2
     - 31.2
     - 15.4
     - 15.5
   * - clk_core mean insertion
     - 351.4
     - 337.6
     - 211.7
     - 207.0
   * - hclk mean insertion
     - 147.3
     - 137.4
     - 84.2
     - 79.9

The port slew is that of the integration notes. The flat insertion counts from the output of the top's
driver. OpenSTA puts only the load-dependent part of a driving cell's delay after an input port (21.5
ps at SS on clk_core), so the block alone reads more by that part, less the wire delay of the port's
net. The top registers are balanced to the flat figure, which is where the block's registers are.

Results
-------

.. list-table:: Worst hold, func mode, ps
   :header-rows: 1

   * - paths
     - SS alone
     - SS flat
     - FF alone
     - FF flat
   * - internal
     - +16.07
     - +16.07
     - +4.27
     - +4.27
   * - s_axis inputs
     - +60.91
     - +165.15
     - +10.25
     - +61.37
   * - s_axis_tready
     - +291.95
     - +213.23
     - +153.14
     - +119.75
   * - m_axis outputs
     - +95.43
     - +20.71
     - +50.97
     - +11.09
   * - AHB inputs
     - +35.72
     - +142.79
     - +7.67
     - +57.58
   * - AHB outputs
     - +115.73
     - +67.34
     - +55.71
     - +28.90
   * - scan inputs
     - +17.01
     - +128.10
     - +8.81
     - +58.72
   * - scan outputs
     - +129.29
     - +80.01
     - +60.96
     - +34.12

.. list-table:: Worst setup, func mode, ps
   :header-rows: 1

   * - paths
     - SS alone
     - SS flat
     - FF alone
     - FF flat
   * - internal
     - +13.56
     - +13.56
     - +897.55
     - +897.55
   * - s_axis inputs
     - +62.71
     - +15.33
     - +289.47
     - +270.74
   * - s_axis_tready
     - +114.67
     - +75.38
     - +328.89
     - +306.55
   * - m_axis outputs
     - +69.87
     - +32.67
     - +211.42
     - +182.59
   * - AHB inputs
     - +1,764.14
     - +1,718.01
     - +1,919.73
     - +1,899.95
   * - AHB outputs
     - +1,617.14
     - +1,588.89
     - +1,844.48
     - +1,831.03
   * - scan inputs
     - +231.78
     - +184.34
     - +324.12
     - +305.52
   * - scan outputs
     - +141.42
     - +99.74
     - +275.31
     - +251.55
   * - resets (one-period bound)
     - +906.29
     - +782.32
     - +934.98
     - +875.08

Internal paths run between two registers of the block. Their worst hold and setup in the flat run
equal those of the block alone in both modes at both corners, to the 0.01 ps that the check prints, so
the flat-to-block hold difference is 0.00 ps. The worst hold path is the same in both runs (bit 92 to
bit 91 of ``bank_read_mux.output_register[1]`` at FF, ``bank_read_mux.row_guard_early[117]`` to bit
56 of ``output_register[4]`` at SS). Both runs see the same slew at the clock port, and the root buffer
and the port driver are common to every internal path, so clock reconvergence pessimism removal takes
their derates away again.

The port paths move, and the ones that matter to the top stay positive:

- Setup falls by 13 to 47 ps. In the block alone a port path's clock counts from the SDC's reference
  register, which shares much of the block's tree with the register at the other end, and the timer
  credits the derates on that common part. The top register shares only the root buffer with the
  block. The s_axis inputs keep +15.3 ps at SS.
- Hold on inputs rises by 50 to 111 ps, since the top register's clock-to-output and the driver stand
  where the SDC allows a minimum input delay of 0.
- Hold on outputs falls by 27 to 79 ps, through the same lost credit and the top register's hold time.
  The m_axis outputs keep +11.1 ps at FF.
- The reset bound loses 60 ps at FF and 124 ps at SS, the top register's clock-to-output, which the
  block alone does not count.

Shift mode gave the same internal figures (hold +16.07 ps at SS and +4.27 ps at FF, unchanged in the
flat run), and every port group moved as in func mode, within 1.1 ps, with two exceptions. The worst
setup of s_axis_tready, m_axis, the AHB outputs and the resets runs from a reset pin to an output
there. The block alone times each reset against both clocks in shift mode and the top launches it in
one, so those four rows gain 39 to 218 ps and do not compare like for like. The resets also have a hold
check in shift mode, which rose from +86.31 to +187.62 ps at SS and from +22.96 to +84.60 ps at FF.

A slower clock driver
---------------------

With HB1xp67_ASAP7_75t_R as the driver of both clock ports (``FLAT_TOP_FLAGS="--clock-driver
HB1xp67_ASAP7_75t_R"``) the clk_core port slew was 205.0 ps at SS and 92.5 ps at FF, 4.5 and 4.2 times
the block's. Internal hold moved by -0.42 ps at SS and not at all at FF, in both modes, and the check
passed. The slow edge reaches only the block's first clock buffer, which every register shares. Such a
driver therefore cannot make the check fail on this database.

Failing run
-----------

We copied both plain SDCs into build/cfar/flat_bad with the hold uncertainty raised from 8 to 13 ps on
both clocks and ran ``make flat-timing BACKEND_CPUS=8-10 NUM_CORES=3 FLAT_SDC_DIR=build/cfar/flat_bad``.
SS passed with +11.07 ps. At FF the block alone and the flat run read -0.73 ps, and make stopped with
status 2 after printing::

    FLAT FAIL func FF: internal hold -0.73 ps at u_cfar/bank_read_mux.output_register[1].word_register[91]$_DFF_P_/SI (block alone: internal -0.73 ps)
    FLAT FAIL shift FF: internal hold -0.73 ps at u_cfar/bank_read_mux.output_register[1].word_register[91]$_DFF_P_/SI (block alone: internal -0.73 ps)
    FLAT FAIL: see the lines above and build/cfar/logs/flat_*.log

The check also failed with a missing SDC (``FLAT FAIL: cannot read build/cfar/none/cfar_func.sdc``),
with a top SPEF that held only one port net (``128 pins of the block lack parasitics``), with a SPEF
that does not parse, and with a corner other than SS or FF.

Release 1.2 build, both modes
-----------------------------

``make CONFIG=cfar_eco1 flat-timing`` ran on the ECO's hand-off views (commit b6dd1cc, the build of
runs/eco1.rst), in func and shift mode at SS and FF, and passed. Inside the block the flat run reads
the same setup in every case and the same hold within 0.01 ps: +17.06 ps at SS in both modes, +6.51 ps
at FF against +6.52 ps alone, on ``table_builder.table_word[41]`` into
``bank_read_mux.row_outer_early[42]`` SI. The FF tables of the two modes, from
build/cfar_eco1/logs/flat_flat_*_FF.log:

func mode at FF::

    =======================  ===========  =======  ============
    figure, ps               block alone  flat     flat - alone
    =======================  ===========  =======  ============
    clk_core port slew       22.1         22.3
    hclk port slew           15.4         15.4
    clk_core mean insertion  212.1        207.4
    hclk mean insertion      84.2         80.0
    clk_core top registers                207.4
    hclk top registers                    80.0
    internal setup           897.55       897.55   +0.00
    s_axis inputs setup      290.08       271.45   -18.63
    s_axis_tready setup      328.20       305.72   -22.48
    m_axis outputs setup     210.62       181.64   -28.98
    AHB inputs setup         1917.39      1897.47  -19.92
    AHB outputs setup        1818.93      1805.31  -13.62
    scan inputs setup        323.93       305.43   -18.50
    scan outputs setup       274.56       250.65   -23.91
    resets setup             934.98       875.08   -59.90
    internal hold            6.52         6.51     -0.01
    s_axis inputs hold       8.29         60.47    +52.18
    s_axis_tready hold       154.92       120.42   -34.50
    m_axis outputs hold      52.16        11.16    -41.00
    AHB inputs hold          7.97         57.94    +49.97
    AHB outputs hold         56.26        29.40    -26.86
    scan inputs hold         8.78         58.74    +49.96
    scan outputs hold        61.00        34.10    -26.90
    resets hold              none         none
    =======================  ===========  =======  ============

shift mode at FF::

    =======================  ===========  =======  ============
    figure, ps               block alone  flat     flat - alone
    =======================  ===========  =======  ============
    clk_core port slew       22.1         22.3
    hclk port slew           15.4         15.4
    clk_core mean insertion  212.1        207.4
    hclk mean insertion      84.2         80.0
    clk_core top registers                207.4
    hclk top registers                    80.0
    internal setup           9897.55      9897.55  +0.00
    s_axis inputs setup      5670.08      5651.45  -18.63
    s_axis_tready setup      1634.44      1684.79  +50.35
    m_axis outputs setup     1656.86      1695.36  +38.50
    AHB inputs setup         5717.40      5697.48  -19.92
    AHB outputs setup        1525.97      1613.32  +87.35
    scan inputs setup        5815.59      5795.87  -19.72
    scan outputs setup       5774.56      5750.65  -23.91
    resets setup             1525.97      1613.32  +87.35
    internal hold            6.52         6.51     -0.01
    s_axis inputs hold       8.29         60.47    +52.18
    s_axis_tready hold       154.92       120.42   -34.50
    m_axis outputs hold      52.16        11.16    -41.00
    AHB inputs hold          7.97         57.94    +49.97
    AHB outputs hold         56.26        29.40    -26.86
    scan inputs hold         8.78         58.74    +49.96
    scan outputs hold        61.00        34.10    -26.90
    resets hold              22.05        85.91    +63.86
    =======================  ===========  =======  ============

The port rows differ between the modes by the shift SDC's budgets (40% of the 10 ns period), and
the internal rows agree.

What was not checked
--------------------

- TT, and a chip's own top with its netlist, parasitics and clock tree. The top's nets here are ideal
  apart from the block's port nets, and its clock is one buffer chain per clock.
- Coupling between the block's and the top's wires, and crosstalk, which the installed tools do not
  analyse.
- The shift-mode tables of the release 1.1 run, which were not compared with those above. On the
  release 1.2 build both modes are compared.
- The source of the 4 to 6 ps that the sign-off command's notes for this kit give. Their flat run had
  several blocks and 160,000 cells. Read with ``read_spef -path`` alone, as the notes describe, our
  block's internal hold at FF still read +4.27 ps (a modified copy of the script, not committed).
