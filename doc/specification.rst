Woolerwater-CFAR block specification
====================================

The ``cfar`` block is the two-dimensional cell-averaging CFAR detector of the radar processor. Power
cells arrive four per beat, in range order, one row of 1024 range bins after another. We build the
summed-area table (SAT) of the map as it arrives, keep its ten most recent rows in ten SRAM banks, and
take every window sum from four table corners, so a window costs the same at every size. Each cell
under test is compared with its training sum, and the block sends one 4-bit hit mask per beat to the
angle engine.

The block is one flat ASAP7 hard macro. The core runs on ``clk_core`` at 1.0 GHz (SS, 0.63 V, 100 C).
Registers sit on an AHB-Lite port clocked by ``hclk`` at 250 MHz, asynchronous to the core. The one
size parameter is ``TRAIN_SPAN`` on ``cfar``, the longest outer window in range (odd, 25 to 49,
set to 49 after the first synthesis). Ports and registers are listed in *Woolerwater-CFAR interface*.

Window and arithmetic
---------------------

For a cell (r, c) at row r and range bin c, the outer box spans rows r-Ro..r+Ro and columns
c-Co..c+Co, and the guard box spans rows r-Rg..r+Rg and columns c-Cg..c+Cg.

============  ========================  =========================================
setting       register field            allowed
============  ========================  =========================================
Ro            WINDOW.OUTER_ROWS         3 or 4
Rg            WINDOW.GUARD_ROWS         1 to Ro-2
Co            WINDOW.OUTER_BINS         Cg+1 up to CO_MAX = (TRAIN_SPAN-1)/2
Cg            WINDOW.GUARD_BINS         1 to Co-1
SCALE         SCALE                     any 16-bit value
ROWS          MAP_ROWS                  2Ro+1 to 512
============  ========================  =========================================

The training span is the outer box's full width in range, so 2Co+1 <= TRAIN_SPAN. Inside the core Ro
and Rg are 3 bits wide and Co and Cg are CW = clog2(CO_MAX+1) bits wide (5 bits at TRAIN_SPAN 49).

A cell is tested when Ro <= r <= ROWS-1-Ro and Co <= c <= 1023-Co. Every other mask bit is 0. For a
tested cell with power p, the outer sum O, the guard sum G and the training sum T = O - G, the cell is
a hit when

    p x 4096 > T x SCALE

This is an unsigned compare of a 28-bit against a 41-bit product, with no rounding. SCALE folds in
1/N for the window's N training cells. Note that equal products are not a hit, and SCALE = 0 makes
every tested cell with p > 0 a hit.

Table arithmetic
~~~~~~~~~~~~~~~~

S(y, x) is the sum of p over rows <= y and columns <= x of the current map, modulo 2^32, with
S(-1, x) = S(y, -1) = 0. The windows come from column differences:

- D_o(x) = S(r+Ro, x) - S(r-Ro-1, x) and D_g(x) = S(r+Rg, x) - S(r-Rg-1, x)
- O = D_o(c+Co) - D_o(c-Co-1) and G = D_g(c+Cg) - D_g(c-Cg-1)
- R(x) = S(r, x) - S(r-1, x) and p = R(c) - R(c-1)

We keep D_o, D_g, O, G and T to 25 bits and R and p to 16 bits. The largest outer sum is
9 x 49 x 65535 = 28,900,935, below 2^25 = 33,554,432, and p is below 2^16. A difference of values kept
modulo 2^n is exact modulo 2^n, and O, G, T and p are below their 2^n, so they come out exact. The table itself
reaches 512 x 1024 x 65535, D_o reaches 9 x 1024 x 65535 and R reaches 1024 x 65535, all past their
widths, so these wrap in normal operation. No check may assert a bound on D_o, D_g or R.

Only the outer box's left corner can fall left of the map for a tested cell (c-Co-1 = -1 at c = Co).
The corner unit forces that lane's D_o to zero. It must not take it from the previous row.

Stream timing
-------------

Input
~~~~~

Beat b of row w carries range bins 4b..4b+3, bin 4b+i in ``s_axis_tdata`` lane i. A row is 256 beats
without gaps. ``s_axis_tuser[0]`` marks a row's first beat and ``s_axis_tuser[1]`` a map's first beat,
which also carries bit 0. A beat with bit 1 set is taken as a map start whatever bit 0 holds. Rows w
count from 0 at the map start. Gaps between rows and after a map's last row may be of any length.

``s_axis_tready`` is high while the core is armed and out of reset. Nothing else holds it low, apart
from the STOP rule in `Settings and commands`_.

Completion and row ends
~~~~~~~~~~~~~~~~~~~~~~~

Mask beat k of row r holds cells 4k..4k+3. Its last window to complete is the outer box of cell
4k+3, whose right edge lies in column 4k+3+Co of row w = r+Ro, that is in beat k+K with
K = floor((Co+3)/4). We call that beat the completing beat. Rows w >= 2Ro complete mask beats, and a
beat b < K completes none.

For the last K mask beats of a row the completing beat lies past column 1023. After beat 255 of a
complete row w >= 2Ro we count virtual beats v = 256..255+K, one in each of the next K cycles whatever
the input does. Virtual beat v completes mask beat k = v-K of row r = w-Ro. When the next row starts
at once, its beats b < K share those cycles and complete nothing themselves, so at most one mask beat
completes in any cycle.

Cell i of mask beat k is complete in the completing beat when i >= 4K-Co and one beat earlier
otherwise. The output stage aligns the four lanes so that no cell waits when Co mod 4 = 0.

Latency
~~~~~~~

We count clk_core rising edges. Edge 0 is the edge at which the completing beat is transferred on
``s_axis`` (tvalid and tready high). For a virtual beat v, edge 0 is the edge v-255 edges after the
one that transferred beat 255 of its row. The mask beat is transferred on ``m_axis`` at edge 14, the
first edge at which the angle engine samples ``m_axis_tvalid`` high with it. The output register
therefore loads at edge 13.

The latency L = 14 is counted from transfer to transfer and is the same for every cell and every
setting. The angle engine sets its beam-data delay from the window settings and this one figure.

Output
~~~~~~

``m_axis`` has no backpressure. ``m_axis_tvalid`` is high for exactly one cycle for each mask beat.
Every tested row r = Ro..ROWS-1-Ro gives its 256 mask beats in order k = 0..255, rows in order, so a
map gives 256 x (ROWS-2Ro) beats. Mask beats whose cells are all untested still appear, with a zero
mask. ``m_axis_tlast`` marks the map's last mask beat (row ROWS-1-Ro, k = 255). The per-map hit
count is the number of set mask bits of the map.

Throughput
~~~~~~~~~~

Four cells a cycle give 131,072 cycles for a 512-row map. With the first beat transferred at edge 0
and the map sent at full rate, beat 255 of row 511 is transferred at edge 131,071 and the last mask
beat at edge 131,085+K (131,089 at Co = 16, at most 131,091 at Co = 24). The next map may start in
the cycle after the previous map's last beat, so the fill is paid once per stream, not per map.

Fitting 144 maps into a 20 ms slot at 1 GHz allows 138,888 cycles a map. The workload run prints
``FIGURE map_cycles N`` for one 512-row map at full rate, from its first transfer on ``s_axis`` to its
last transfer on ``m_axis``, and must stay at or below that figure. The margin of about 7,800 cycles
is left for gaps in the integrator's stream.

Table builder and bank ring
---------------------------

The builder adds the four cells of a beat into lane prefix sums, adds the running range total of the
row (a one-cycle 32-bit loop) and adds the row above, giving S(w) for the beat's four columns.

Each of the ten fakeram_256x128 banks holds one table row. Word a holds columns 4a..4a+3, 32 bits each,
lane 0 in bits 31:0. Row w of a map goes to bank w mod 10. Every cycle the ring writes one bank and
reads up to six, all reads at the word of the beat that may arrive.

===========  ====================  ==========================================
role         row below w           use
===========  ====================  ==========================================
write        0                     S(w) into bank w mod 10, and D_o directly
above        1                     builder, zero at w = 0
guard_late   Ro-Rg                 D_g, row r+Rg
cell         Ro                    R, row r
cell_above   Ro+1                  R, row r-1
guard_early  Ro+Rg+1               D_g, row r-Rg-1
outer_early  2Ro+1                 D_o, row r-Ro-1, zero at w = 2Ro
===========  ====================  ==========================================

Here r = w-Ro. A role whose row is negative reads nothing and gives zero. Because Rg >= 1 and
Ro-Rg >= 2, the offsets are distinct for every allowed setting, and the largest is 9, so ten banks hold
them.

The write of a beat happens five edges after its reads (D = 5). When row w+1 follows row w without a
gap, row w's last five words are still being written into bank w mod 10 while row w+1 reads that bank
as ``above``. To avoid the collision, a head register keeps row w's words 0..4 (5 x 128 flops) and
supplies ``above`` for beats 0..4 of row w+1, and bank w is not read in those cycles. With that, no
macro sees more than one access in a cycle. An assertion in the bank ring checks this rule in every
simulation.

Read data from a bank that was not read is never selected. Each bank has a gated output register,
enabled only for a bank read at the previous edge.

Pipeline
--------

Every pipeline register advances every cycle and carries a valid bit. Only the input register, the
running-total carry, the counters and the bank writes depend on an accepted beat, so inside a gapless
row column x is a fixed number of cycles behind column x-4 and the corner unit's delay lines count
cycles. The table gives the edge at which each register loads, with edge 0 the transfer of the beat.

====  ==============================================  ===============================================
edge  builder and banks                               detection
====  ==============================================  ===============================================
0     beat into the input register, SRAM reads        completion slot registered
      clocked (address and ce registered a cycle
      earlier)
1     lane prefix sums                                bank output registers
2     R = carry + prefix, carry updated               rotation mux to the logical rows, zero rows
3     S(w) = R + above                                D_g, and R of the cell rows
4     S(w) into the write register                    D_o = S(w) - S(r-Ro-1), delay lines
5     S(w) written into bank w mod 10 at word b       tap beat select
6                                                     tap lane rotation
7                                                     O, G and p
8                                                     T
9                                                     multiply, partial products
10                                                    multiply, compression
11                                                    final add and compare
12                                                    tested-lane mask, lane alignment
13                                                    output register, tlast and indices in parallel
====  ==============================================  ===============================================

Reads are issued every cycle in which a beat may arrive, and the data of a cycle without a beat is
not used. The hit count accumulates from the output register, off the latency path. Edges 4 to 13 of
the detection column may be rebalanced as long as the output register loads at edge 13 for every mask
beat.

The paths that set the clock are the carry loop, the rotation mux across the macro row, the write-data
broadcast to ten macros, and the select fanout of the rotation, tap and scale registers. Those
registers are cloned from placed timing until no datapath flop drives more than 24 sinks.

Settings and commands
---------------------

WINDOW, SCALE and MAP_ROWS are plain registers in the hclk domain. The core works on its own copy,
the settings in use, which stays constant while a map is in flight.

A CTRL write with START (and not STOP) checks the registers as described in `Invalid settings`_. A
valid set is copied into a held register, with the WINDOW fields cut to the core widths, and a START
command is sent to the core. A write with STOP sends a STOP command, and START in the same write is
ignored. A write with neither bit does nothing.

Ordered command crossing
~~~~~~~~~~~~~~~~~~~~~~~~

START and STOP share one four-phase request and acknowledge crossing. The command type and the held
set stay stable while the request is high, and the core captures them only after its synchronized
request. They change only when a command is taken, and never by the bus reset, because the core can
still capture them in the first clk_core edges after hresetn falls (see `Resets`_). Every CTRL write that arrives while the crossing is busy (request or synchronized acknowledge
high), or while hclk sees the core in reset, is held with wait states until the crossing is free, and
is then taken. The hold does not look at the write data, which keeps ``hwdata`` out of the
``hreadyout`` path. Commands therefore reach the core in the order written. The bound on the
wait states is given in *Woolerwater-CFAR interface*.

The core captures a command into its own command register and acknowledges at once. The exception is the
time while it applies a command, from the boundary until DRAIN_CYCLES after it, for START and STOP
alike, when the request waits (at most DRAIN_CYCLES plus a few cycles). A newer command replaces one
still waiting in the core, so the last accepted command decides.

Map boundary
~~~~~~~~~~~~

A waiting command is applied at the next map boundary. A boundary is the edge that accepts a map's
last beat (beat 255 of row ROWS-1), the edge of a framing error, or, when no map is in progress at the
input (idle, or armed and waiting for a map start), the first edge after the command was captured.

========  ===========================================================================================
command   at the boundary
========  ===========================================================================================
START     The core is (or stays) armed. The new set becomes the set in use DRAIN_CYCLES after the
          boundary, once the mask beats already in the pipeline have left. A map start at the
          boundary edge begins a map that uses the new set.
STOP      The core disarms. ``s_axis_tready`` is low from the cycle after the boundary. A map start
          transferred at the boundary edge is discarded. With no map in progress ``s_axis_tready`` is
          already low from the cycle after the capture edge, so no beat is transferred at the boundary
          edge.
========  ===========================================================================================

DRAIN_CYCLES = K_MAX + 16 with K_MAX = (CO_MAX+3)/4, which is 22 at TRAIN_SPAN 49. The old map's last
mask beats, its tlast and its hit count use the old set. A new map needs its set only from row 2Ro
onward, at least 1,536 cycles after its start, so the switch is always in time.

``s_axis_tready`` is a register whose next value uses the accept and last-beat condition of the
current cycle. With a STOP waiting it falls in the cycle right after the map's last beat, so the next
map start cannot slip in.

Status
~~~~~~

PENDING is high while the crossing is busy or the core holds a command that it has not applied or
applied less than DRAIN_CYCLES ago. ARMED is the core's armed flag. PENDING rises at the edge that ends
the data phase of the CTRL write that sends a command. Its fall and ARMED follow the core two or three
hclk cycles late, because they are levels synchronized into hclk.

MAP_DONE, FRAME_ERROR, CONFIG_ERROR and, from release 1.3, DONE_OVERRUN (bit 5) are sticky bits that
software clears by a W1C write, and an event at the same edge wins over the clear. DONE_OVERRUN tells
software that a map's hit count was overwritten before it cleared MAP_DONE. With maps ending about
every 131 us at 144 maps a slot, a late poll could otherwise lose a count without a sign. The bit is
reset by the bus reset only and kept through the core reset. Releases 1.0 to 1.2 read 0 in bit 5 and
ignore the write. The interface gives the handler order that the bit covers (read HIT_COUNT, then
clear MAP_DONE).

Events
------

The core reports two events to hclk, each through its own four-phase handshake with its own pending
flag in clk_core:

- Map done, raised with the output of the tlast beat, carries the map's 20-bit hit count, held beside
  its flag until acknowledged. hclk sets STATUS.MAP_DONE and loads HIT_COUNT at the same edge. If
  MAP_DONE is still 1 at that edge and no W1C write of bit 2 falls on it, the new count replaces one
  that software has not taken, and hclk also sets STATUS.DONE_OVERRUN.
- Frame error sets STATUS.FRAME_ERROR. A frame error while its flag is still pending is queued and
  sent as one more handshake when the first ends. FRAME_ERROR is sticky, so software sees one error
  unless it cleared the bit in between.

A flag clears only when its own event is acknowledged. A map done cannot recur within one handshake,
because maps are at least 7 x 256 = 1,792 cycles apart. Each event reaches STATUS at most 16 hclk
cycles after its core edge, with both domains out of reset.

The event handshakes set the lowest hclk rate that the block supports. hclk may run slower than its
timed 250 MHz, down to 10 MHz, and every event then still reaches STATUS with its own hit count,
because a map-done handshake ends long before the next map can end. Below that rate a second map can
end while the first map done's handshake is still busy, and its map done is reported with the first
map's hit count, so a slower hclk is not supported.

Framing errors
--------------

After START from idle, and after a framing error, the core waits for a map start. Beats without a map
start are accepted and discarded without an error. After a completed map the core also waits for a map
start, but there a beat without one is a framing error (more rows than MAP_ROWS). It is discarded, and
the core then waits as after any framing error, so further beats without a map start raise no error.
Idle means not armed. A START applied while the core is armed keeps the wait that it finds.

Inside a map, each of these is a framing error:

- a row start (``tuser[0]``) on a beat whose index is not 0
- no row start on beat 0 of rows 1 and later (a row longer than 256 beats)
- a cycle inside a row (beat index 1..255 expected) with tready high and no transfer
- a map start (``tuser[1]``)

A framing error drops the rest of the map. The map ends at the edge of the error, which is a map
boundary, so a waiting START or STOP is applied there. No mask beat of the dropped map completes at or
after that edge, including virtual beats, and it gets no tlast, no map done and no change of
HIT_COUNT. Mask beats already in the pipeline still leave. The FRAME_ERROR event is raised.

A map start inside a map ends the old map with a framing error and is itself accepted as row 0, beat 0
of the new map, which uses a waiting START's set. With a STOP waiting, that beat is discarded and the
core disarms.

Invalid settings
----------------

START checks the register values at the edge that ends its data phase, so a register write just
before it counts. The set is valid when

- OUTER_ROWS is 3 or 4
- 1 <= GUARD_ROWS <= OUTER_ROWS-2
- 1 <= GUARD_BINS < OUTER_BINS and 2 x OUTER_BINS + 1 <= TRAIN_SPAN
- 2 x OUTER_ROWS + 1 <= MAP_ROWS <= 512

on the full 8-bit and 10-bit fields. SCALE takes any value. For an invalid set, CONFIG_ERROR is set and
nothing else happens. No command is sent, and the held set and the core are unchanged. Like every
CTRL write, the write is held while the crossing is busy. A write with START and STOP is not checked.

Identification
--------------

IDENT at 0x18 (word 6) tells software which release of the block it is talking to. It holds a fixed
design code (0xCFA0) in bits 31:16, the major revision in bits 15:8 and the minor revision in bits
7:0. Release 1.4 is revision 1.4, so IDENT reads 0xCFA00104. Releases 1.3 and 1.2 read 0xCFA00103 and
0xCFA00102. The register is read-only and ignores writes. Releases 1.0 and 1.1 have no IDENT and read 0 at 0x18, as at
every offset that they do not list.

Each revision bit is driven by its own pair of tie cells (TIEHIx1_ASAP7_75t_R and
TIELOx1_ASAP7_75t_R) placed side by side, and the bit net is joined to one of the two. A later
release can therefore change the revision on V1 and M2 alone, because the tie outputs are M1 pins.
Release 1.3 moved minor bit 0 from its TIELO to its TIEHI in this way, and release 1.4 moves bits 0 and
1 to their TIELO and bit 2 to its TIEHI.

Resets
------

Each domain has a reset synchronizer (``cfar_reset_sync``) that asserts asynchronously and releases
after two edges of its clock, giving the synchronous active-high resets ``core_reset`` and
``bus_reset``. These four flops are the only ones with an asynchronous reset, and every other flop has
a synchronous reset or none.

Each domain also sees the other domain's reset, through a view (``bus_core_reset`` in hclk,
``core_bus_reset`` in clk_core) that is a plain two-flop synchronizer of the other pin. The view is a
term in logic that keeps running, such as the event capture, the CTRL write's wait and ``hreadyout`` in
hclk and the command capture in clk_core. It therefore changes only at edges of its own clock, so that
every register that it reaches takes the same value of it at an edge. The view asserts at the second
edge of its clock after the pin falls and releases at the second edge after the pin rises. A pin edge
inside a flop's setup window can add one edge to either.

Each side treats the other's reset as the end of any handshake. It drops its request or acknowledge
and forgets the transfer. After the peer's reset, a side takes a request from the other only once it
has seen that request low, because the request may be left over from before. The core applies the
same rule after its own reset. The hclk side does not after the bus reset: the core dropped its event
requests at the edge after its view of the bus reset asserted, and that view ends about 2 ns after
hresetn rises,
before ``bus_reset`` ends, so a request seen high then is new and must be taken to avoid a deadlock.

=============================  ==============================  ==============================
                               rst_core_n alone                hresetn alone
=============================  ==============================  ==============================
core state                     idle, not armed                 keeps running, stays armed
settings in use                register defaults               kept
mask beats in flight           lost                            leave normally
``s_axis_tready``              low until the next START is     unchanged
                               applied
``m_axis_tvalid``              low                             unchanged
WINDOW, SCALE, MAP_ROWS        kept                            defaults
STATUS sticky bits, HIT_COUNT  kept                            0
command in the crossing        lost, PENDING clears            lost unless the core has
                                                               captured it
command waiting in the core    lost                            kept
events in flight               lost unless hclk has seen the   lost
                               request (below)
=============================  ==============================  ==============================

Both resets together return everything to its default. Until its view of the other reset asserts, a
domain goes on working with the other one. With hresetn alone, the core still captures a command
whose request it has seen at the first or second clk_core edge after the fall, and keeps it. With
rst_core_n alone, hclk still captures an event whose request it has seen at the first or second hclk
edge after the fall, and delivers it whole (MAP_DONE, HIT_COUNT and DONE_OVERRUN at one edge), and a
CTRL write that ends at one of those edges is taken without wait states and its command is then lost.
Each of these edges can be one later, as above.

An event is lost when it is not yet acknowledged when hresetn falls, or is raised before the core's
view of the bus reset ends. The core's view of the bus reset ends at the second clk_core edge after
hresetn rises, while ``bus_reset`` ends two hclk edges
after. A map done is raised at the edge that transfers its tlast beat, so it is lost when that edge is
the second clk_core edge after the rise or an earlier one, and kept from the third edge on. An event
raised between the end of the core's view and the end of ``bus_reset`` reaches STATUS once the bus
reset ends, because hclk has seen its request low during the reset.

``bus_reset`` ends at the second hclk edge after hresetn rises. AHB transfers whose address phase falls
in reset are ignored and ``hreadyout`` is high in reset, as listed in *Woolerwater-CFAR interface*.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

rst_core_n and hresetn must each stay low for at least 4 hclk periods (16 ns), with both clocks
running. That covers:

- the clock-gate latch. Every enable but the held set's is ORed with the domain reset and passes the
  latch in the low phase, so gated flops see a reset edge within two edges of their clock (2 ns for
  clk_core, 8 ns for hclk). The held set is not cleared by the reset.
- both synchronizers. The own one asserts with the pin. The other domain's view asserts at the second
  or third edge of its clock, 3 ns after the fall in clk_core and 12 ns in hclk at the latest.
- the peer's detection. For rst_core_n, the core drops its acknowledge and its event requests at its
  first edge, and hclk sees them low two or three hclk edges later (12 ns). hclk drops its request and
  its own handshake state at the edge after its view asserts, the fourth hclk edge at the latest
  (16 ns), which the pin still covers. The core sees that request low two or three clk_core edges
  later, which the rule about seeing a request low covers even after the core reset has ended. For
  hresetn, the core's view asserts by 3 ns and the core drops its side by 4 ns, while hclk stays in its
  own reset for the whole pulse.

A shorter pulse can leave a request high that the other side never saw fall, which is why the rule
about seeing a request low exists. The minimum length makes sure it never blocks a handshake.

Clocks, modes and scan
----------------------

======  ==============  ===========================  ====================================
mode    clk_core        hclk                         scan_en, scan_mode
======  ==============  ===========================  ====================================
func    1.0 ns          4.0 ns, asynchronous         0, 0
shift   10 ns           10 ns                        1, 1
======  ==============  ===========================  ====================================

Setup is closed at SS with OCV and hold at SS and FF. Setup uncertainty is 30 ps on clk_core and
120 ps on hclk, hold uncertainty 8 ps, with 5% OCV derates, in both modes. The port budgets are 380 ps on ``s_axis``, 520 ps on ``m_axis``, 1.8 ns on
AHB-Lite, and half the period on other ports in func and 40% in shift, with a BUFx4_ASAP7_75t_R
driver and a 5 fF load on every port. SLVT cells make up at most 35% of the cells, for the part's
leakage budget.

Crossings
~~~~~~~~~

Every crossing is a two-flop ``cfar_sync`` on a level: the command request into clk_core and its
acknowledge back, each event's request and acknowledge, and the ARMED and PENDING levels. Command and
event data are held stable while their request is high and are captured only after the synchronized
request. Each reset pin clears its own domain's ``cfar_reset_sync`` asynchronously and reaches the
other domain only at the D pin of the first flop of that domain's view.

Clock gating
~~~~~~~~~~~~

Every gate is a ``cfar_clock_gate`` (ICGx1_ASAP7_75t_R). Its test enable is ``scan_en``, and every
functional enable but the held set's is ORed with its domain's internal reset so that synchronous
resets see clock edges.

========  ===========================================  ==========================================
domain    gated registers                              enable
========  ===========================================  ==========================================
clk_core  output register of each bank (ten gates)     that bank read at the previous edge
clk_core  detection pipeline (corner, window, output)  a map or its drain in flight
clk_core  table builder                                a map in flight
clk_core  settings in use                              settings change
hclk      register file                                register write
hclk      held set                                     START taken
hclk      event capture                                event taken
========  ===========================================  ==========================================

Scan
~~~~

Flops are swapped to SDFH scan flops and stitched by location in the flow, with about eight chains on
clk_core (``scan_in``/``scan_out`` bits 0..7) and one on hclk (bit 8). Chains never mix clock domains,
so they need no lockup latches. SDFH has only a QN output, so the data inverts from cell to cell along
a chain. No chain ends on a synchronizer's first stage, to keep that stage's output short and lightly
loaded.

The eight reset synchronizer flops are not on chains. The own synchronizers' flops need an
asynchronous reset, which no ASAP7 scan flop has. The views' flops have no reset, but they are cells with
an asynchronous reset pin tied inactive, because release 1.4 changed them in metal only.
In scan_mode each synchronizer's output follows its pin, so during shift rst_core_n and hresetn are
held high. The scan ports stand in the RTL with ``scan_out`` tied low.

Floorplan
---------

The outline is an L, fixed at RTL freeze. Its bounding box is W = 2H wide and H tall, and the
north-east notch, 0.4W by 0.5H, holds the integrator's SRAM stack, so the L has an area of 1.6H^2. We
size it for 52% utilization of the L, counting cells, taps and macros.

The plan's estimate from before synthesis and the outline that the floorplan stage derives from the
synthesized netlist at TRAIN_SPAN 49 (the trial placement run) are:

=======================================  ==================  ==============================
item                                     estimate            from the synthesized netlist
=======================================  ==================  ==============================
macros, ten at 16.72 x 84 um             14,045 um^2         14,045 um^2
cells after scan                         about 8,000 um^2    7,293 um^2
taps                                     250 um^2            182 um^2
L area at 52%                            about 42,900 um^2   43,687 um^2 (51.8% of the core)
H = sqrt(area / 1.6)                     about 164 um        165.24 um
W = 2H                                   about 328 um        330.48 um
west arm (0.6W by H)                     197 um by 164 um    198.29 um by 165.24 um
south arm, east part (0.4W by 0.5H)      131 um by 82 um     132.19 um by 82.62 um
=======================================  ==================  ==============================

The floorplan stage rounds H up to the row and track grid. Cells still grow with the clock tree and
repair after placement, so the outline is confirmed from the routed cell area before RTL freeze.

Macros
~~~~~~

The south arm is 82 um tall, less than a macro (84 um) with its halo, so every macro sits in the west
arm. The ten macros form one row along the west arm's north edge. fakeram_256x128 has all signal pins
on one 84 um edge, on M4, so the macros alternate MY and R0 and each pair's pin edges face one shared
channel of about 5 um. Ten macros and five channels take 10 x 16.72 + 5 x 5 = 192 um of the 197 um arm,
which leaves about 4.6 um. Buses leave the channels southward and may cross the macros on M5 to M7,
because the macros block M1 to M4 only.

Logic fills the band of about 80 um under the row and the south arm, about 26,500 um^2 for about
8,250 um^2 of cells and taps. The AHB registers sit at the west end near their pins. The bank output
registers and the rotation mux run under the row. The stream input and the builder sit at the row's east
end, under the notch's inner corner near the ``s_axis`` pins. The corner unit, window unit and output
stage continue east into the south arm.

Pins
~~~~

=========================================  ======================================  ===========  ======
interface                                  edge                                    layers       pins
=========================================  ======================================  ===========  ======
``s_axis_*``                               notch's vertical edge, low on it        M4, M6       68
``m_axis_*``                               south edge, under the output stage      M5, M7       26
AHB-Lite, ``hclk``, ``hresetn``            west edge, below the macro row          M4, M6       88
``scan_*``                                 west edge, below the macro row          M4, M6       20
``clk_core``, ``rst_core_n``               south edge, near the middle of the      M5, M7       2
                                           core registers
=========================================  ======================================  ===========  ======

Power grid and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, and M7 straps that carry the
``VDD`` and ``VSS`` pins. M8 and M9 belong to the chip's grid. For static IR drop we feed the grid at
the points where the chip's M8 straps would cross our M7 pins. The limit is 2% per rail, counting 4 mW
for each SRAM at full rate on top of its view's own figure. The macros' supply pins on M4 are reached
from the M5 straps above them. Signals use M2 to M7.

The clk_core tree starts at the south-edge pin. The SRAM clock pins hang on the register tree rather
than a separate macro tree. Registers on port paths stay within 30 ps of their clock's mean arrival.
The hclk tree is small and serves the west end.

Size
----

The plan expected about 7,000 flops and about 40,000 logic cells at TRAIN_SPAN 33. The first synthesis
gave 39,244 cells at 33, 41,795 at 41 and 43,916 at 49 (ten SRAMs included), so TRAIN_SPAN moves
only about 2,300 cells over its range. We set it to 49, the value nearest 50,000 placed cells, and
add no logic to reach the figure. At 49 the placed netlist has 42,471 cells besides 6,237 taps, with
9,864 flops.

Reference model
---------------

The reference model computes the SAT modulo 2^32, every window sum from table corners with the widths
above and again by direct addition, the hit rule, the mask beats with their indices and tlast, the
hit count and the ``m_axis_tdata`` word. Its stream function adds the completion slots, the latency
and the framing rules for an armed core with one set. ``python3 model/cfar_model.py --self-test``
compares the corner sums with direct sums on small random maps and on full-scale maps at the largest
windows (Ro 4, Co 24), checks the 2^25 bound and prints MODEL PASS or MODEL FAIL.

Release 1.3 patches the model in its copy of the sources, like the RTL (eco/eco2/model.patch). The
patch adds a status function that gives MAP_DONE, DONE_OVERRUN and HIT_COUNT at each hclk edge from
captured map dones, STATUS writes and resets, and self-test cases for the overrun rules.
