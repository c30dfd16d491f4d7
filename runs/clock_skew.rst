Causes of the clk_core skew in release 1.0
==========================================

The clock report gave 176.2 ps of clk_core skew at SS (306.9 to 483.0 ps) and 131.0 ps at FF on the
release 1.0 build (commit 8427665), without saying where it came from. tests/clocks/skew_causes.tcl,
which the clock report now sources, follows every clk_core sink's clock path back to the port in the
database and sorts the sinks by what lies on that path: an SRAM, a ``useful_skew`` buffer, the
``port_clock_buffer``, the nearest clock gate, a ``clock_leaf_split`` buffer or none of these. The counts
of the tree stage's log are checked against the database, so that a group which should hold registers
cannot come out empty unnoticed.

It ran as ``taskset -c 11-12 make clock-report NUM_CORES=2`` on that build (build/cfar/handoff.odb,
handoff.spef and logs/cts.log, the same files as in the release run's build folder), both corners in about
3.5 minutes. Lines of the SS report::

    clk_core sinks by group at SS, insertion delay in ps. The tree stage log build/cfar/logs/cts.log gives 0
    registers delayed by useful skew, 11 on the port buffer and 95 leaf nets split.

    group                                          sinks  gates  min    mean   max    spread
    ungated, rest                                  1523          345.8  359.6  432.5  86.7
    ungated, on a leaf split buffer                2             480.1  481.5  483.0  2.9
    port registers on port_clock_buffer            11            340.0  342.6  345.3  5.3
    useful skew registers                          0             -      -      -      -
    SRAM clock pins                                10            383.8  422.4  443.5  59.7
    bank output registers                          1280   10     333.0  355.7  409.1  76.1
    gated, table_builder.builder_gate              500    1      306.9  327.4  385.6  78.7
    all gated registers                            8683   20     306.9  349.9  415.6  108.7
    without SRAM, port and useful skew groups      10208         306.9  351.3  483.0  176.2
    gated, on a leaf split buffer (counted above)  331           337.1  385.1  415.6  78.4

The groups, their FF figures and the local skew on timing paths are in the integration notes
(*Woolerwater-CFAR integration notes*, *Clocks*). In short, the earliest sinks are the table builder's
gated branch and the two latest are ungated flops that the tree stage's long-leaf fix put on a buffer
below their leaf buffer (``LEAF clknet_leaf_10_clk_core_regs: 2 flops beside other loads`` in the tree
stage's log). Useful skew moved nothing in this build, and the port registers and SRAM pins lie inside
the spread.

The same fix is behind the thinnest hold path at FF. Its capture flop,
``bank_read_mux.output_register[1].word_register[91]``, hangs on ``clock_leaf_split_108199`` below a
level-four net of its gate's tree (``LEAF clknet_4_7_0_bank_read_mux.output_register\[1\].bank_clock: 8
flops beside other loads``), while the launching bit 92 hangs directly on another level-four net of the
same tree. That gives 20.4 ps of skew against hold at FF (+4.3 ps slack). A split of this kind adds a
buffer level instead of a branch at the same depth. Whether the tree stage should feed such buffers
from one level higher is a question for a later release. No flow script was changed here.

Failures seen
-------------

- With ``CFAR_CTS_LOG=tests/cases/clocks/cts_useful_skew.log``, a log that claims 80 registers delayed
  by useful skew (as in the third route), the SS run stopped with ``FAIL 0 sinks behind useful_skew
  buffers, tests/cases/clocks/cts_useful_skew.log says 80 registers`` and exit 1.
- With ``CFAR_SPEF`` naming a file that does not exist, it stopped with ``FAIL cannot read
  build/cfar/missing.spef`` and exit 1. ``make clock-report`` with ``BUILD`` set to a folder that does
  not exist failed the same way on the database, and make returned 2.

Release 1.1
-----------

``make clock-report`` on the hand-off database of the release 1.1 build (commit 5d793c1) gave every
insertion and group figure above unchanged. One row of the local skew table moved: at FF the path with
the least hold slack is now ``stream_out.m_axis_tdata[8]`` to the scan input of
``stream_out.m_axis_tdata[12]``, with -1.0 ps of skew and 7.2 ps of slack, because the hold ECO gave
the launching flop of the old one (bit 92 to bit 91, -20.4 ps of skew) the RVT flavour
(*Hold ECO after routing*).

Not checked
-----------

- The local skew is taken on the worst path to each endpoint only. A pair of registers that is not on
  any endpoint's worst path is covered only by ``report_clock_skew``, whose figures (with derates,
  uncertainty and CRPR) the report prints beside its own.
- The slacks are this session's on the hand-off SPEF in func mode, not sign-off's. Shift mode and TT
  were not run.
- The SRAM clock pin arrivals rest on the SRAM's typical view and are estimates.
