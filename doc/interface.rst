Woolerwater-CFAR interface
==========================

The block has a power stream in, a hit-mask stream out, an AHB-Lite register port and scan ports. The
streams and the detector run on ``clk_core``, the registers on ``hclk``. The behaviour behind these
ports (windows, timing, framing, resets) is defined in *Woolerwater-CFAR block specification*, and
this document gives what is seen at the ports and registers, including every case where two requests
meet.

Ports
-----

=================  =====  =====  =======  ======================================================
port               dir    width  clock    function
=================  =====  =====  =======  ======================================================
``clk_core``       in     1               core clock, 1.0 ns
``rst_core_n``     in     1      async    core reset, active low
``hclk``           in     1               register clock, 4.0 ns, asynchronous to clk_core
``hresetn``        in     1      async    register reset, active low
``s_axis_tvalid``  in     1      core     power beat valid
``s_axis_tready``  out    1      core     block accepts a beat
``s_axis_tdata``   in     64     core     four 16-bit unsigned power cells
``s_axis_tuser``   in     2      core     [0] row start, [1] map start
``m_axis_tvalid``  out    1      core     mask beat valid, no backpressure
``m_axis_tdata``   out    24     core     hit mask with row and column
``m_axis_tlast``   out    1      core     last mask beat of a map
``hsel``           in     1      hclk     AHB-Lite select
``haddr``          in     12     hclk     byte address
``htrans``         in     2      hclk     transfer type
``hwrite``         in     1      hclk     write
``hsize``          in     3      hclk     transfer size
``hready``         in     1      hclk     previous transfer done
``hwdata``         in     32     hclk     write data
``hrdata``         out    32     hclk     read data
``hreadyout``      out    1      hclk     this subordinate ready
``hresp``          out    1      hclk     always 0 (OKAY)
``scan_en``        in     1               scan shift enable, 0 in func
``scan_mode``      in     1               scan mode, 0 in func
``scan_in``        in     9               chain inputs, 0..7 on clk_core, 8 on hclk
``scan_out``       out    9               chain outputs, same order
=================  =====  =====  =======  ======================================================

Power stream
------------

============================  ================================================
field                         content
============================  ================================================
``s_axis_tdata[16i+15:16i]``  lane i = range bin 4b+i of beat b, i = 0..3
``s_axis_tuser[0]``           first beat of a row
``s_axis_tuser[1]``           first beat of a map, set together with bit 0
============================  ================================================

A row is 256 beats with no cycle between them. A beat with ``tuser[1]`` set is a map start whatever
``tuser[0]`` holds. Rows may be separated by gaps of any length, and so may maps. ``s_axis_tready`` is
high while the core is armed and out of reset, and falls in the cycle after a map boundary at which a
STOP is applied, or, with no map in progress, in the cycle after the core captures the STOP. It is low
in core reset and until a START has been applied after it. Beats that break the framing rules are still
accepted and are discarded.

Hit-mask stream
---------------

==================  ==============================================================
bits                content
==================  ==============================================================
``[3:0]``           hit mask, bit i = column 4k+i
``[13:4]``          column of mask bit 0 (4k), so bits 5:4 are always 0
``[23:14]``         row r, 10 bits, bit 23 always 0 because rows stop at 511
==================  ==============================================================

``m_axis_tvalid`` is high for one cycle for each mask beat, and the receiver must take every beat.
``m_axis_tlast`` is high with the map's last mask beat (row MAP_ROWS-1-OUTER_ROWS, column 1020). A map
gives 256 x (MAP_ROWS - 2 x OUTER_ROWS) beats, rows in order and columns in order within a row. Each
mask beat is transferred 14 clk_core edges after the transfer of its completing beat. A dropped map
(framing error) gives the beats that completed before the error, and no tlast.

While ``m_axis_tvalid`` is low, ``m_axis_tdata`` and ``m_axis_tlast`` carry no beat and the receiver
ignores them. Between maps they hold still: the output stage is clock-gated, so once no map is in flight
and its drain has ended they keep the values that they have when the drain ends, which need not be those
of the last mask beat. They are undefined from power-up until the first mask beat.

Registers
---------

The registers are word-wide at ``haddr[11:2]``. ``haddr[1:0]`` is ignored and a narrower ``hsize`` is
treated as a word access. A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high
(NONSEQ or SEQ). Offsets not listed read 0 and ignore writes, and bits not listed read 0. ``hresp`` is
always OKAY.

======  ===========  =======  ==============  ======  ==================================================
offset  register     bits     field           access  reset
======  ===========  =======  ==============  ======  ==================================================
0x00    CTRL         [0]      START           W1      0 (reads 0)
                     [1]      STOP            W1      0 (reads 0)
0x04    STATUS       [0]      ARMED           RO      0
                     [1]      PENDING         RO      0
                     [2]      MAP_DONE        W1C     0
                     [3]      FRAME_ERROR     W1C     0
                     [4]      CONFIG_ERROR    W1C     0
                     [5]      DONE_OVERRUN    W1C     0
0x08    WINDOW       [7:0]    OUTER_ROWS      RW      3
                     [15:8]   GUARD_ROWS      RW      1
                     [23:16]  OUTER_BINS      RW      8
                     [31:24]  GUARD_BINS      RW      2
0x0C    SCALE        [15:0]   SCALE           RW      0
0x10    MAP_ROWS     [9:0]    MAP_ROWS        RW      512
0x14    HIT_COUNT    [19:0]   HIT_COUNT       RO      0
0x18    IDENT        [7:0]    MINOR           RO      4 (fixed)
                     [15:8]   MAJOR           RO      1 (fixed)
                     [31:16]  DESIGN_CODE     RO      0xCFA0 (fixed)
======  ===========  =======  ==============  ======  ==================================================

WINDOW resets to 0x02080103. Its fields are stored at their full 8 bits and MAP_ROWS at 10 bits, valid
or not, and read back as written. They reach the core only through START.

- START checks WINDOW and MAP_ROWS (the rules are in the specification's *Invalid settings*). A valid
  set is copied and sent to the core as a START command. An invalid set sets CONFIG_ERROR, sends
  nothing and changes nothing else.
- STOP sends a STOP command. START in the same write is ignored and the set is not checked.
- ARMED is high while the core accepts maps. PENDING is high while a command is in the crossing or
  waiting in the core, and until DRAIN_CYCLES after the core applies it.
- MAP_DONE is set when a map's last mask beat has left, and HIT_COUNT takes that map's hit count at the
  same edge. FRAME_ERROR is set by any framing error. CONFIG_ERROR is set by an invalid START.
- DONE_OVERRUN is set at the edge where a map done sets MAP_DONE while MAP_DONE is already 1, unless a
  W1C write of bit 2 falls on that same edge. HIT_COUNT then takes the new count over one whose
  MAP_DONE software has not cleared. A W1C write of bit 5 clears DONE_OVERRUN, and an overrun at the
  same edge wins. Like the other sticky bits it is reset to 0 by the bus reset and kept through the
  core reset. It is a flag, not a count, so further overruns leave it at 1. Releases 1.0 to 1.2 read 0
  in bit 5 and ignore a write to it.
- IDENT gives the release in MAJOR and MINOR, so release 1.4 reads 0xCFA00104, and releases 1.3 and
  1.2 read 0xCFA00103 and 0xCFA00102. Writes to it are ignored. Releases 1.0 and 1.1 have no IDENT
  and read 0 at 0x18.

Map done handling
~~~~~~~~~~~~~~~~~

With 144 maps in a 20 ms slot a full map ends about every 131 us. Software that polls MAP_DONE late can
miss a map done, and before release 1.3 the lost count left no sign. DONE_OVERRUN shows the loss,
provided that the handler keeps this order:

1. Read STATUS.
2. If MAP_DONE is 1, read HIT_COUNT, and then clear MAP_DONE with a STATUS write of bit 2 alone.
3. If DONE_OVERRUN is 1, at least one count has been lost since it was last cleared. Clear it with a
   STATUS write of bit 5 alone.

With this order every map done that overwrites an unread count, or whose MAP_DONE the handler clears
unread, sets DONE_OVERRUN. A map done at the edge of the clear keeps MAP_DONE at 1 and sets no overrun,
and its count is read in the next pass. A handler that clears MAP_DONE before it reads HIT_COUNT is not
covered. A map done just after its clear finds MAP_DONE at 0 and sets no overrun, the handler reads the
new map's count as the old one's, and the old count is lost without a sign.

Wait states
~~~~~~~~~~~

Only a CTRL write can see wait states (``hreadyout`` low in its data phase). Every CTRL write, whatever
its data, is held while the previous command is still in the crossing, and while hclk sees the core in
reset. The hold does not depend on ``hwdata``, so ``hreadyout`` has no path from the write data. With
the core out of reset the hold lasts at most 32 hclk cycles. Every other transfer completes with no
wait state.

Reset at the ports
------------------

=========================  ================================================================================
reset                      seen at the ports
=========================  ================================================================================
hresetn low                AHB address phases are ignored, ``hreadyout`` is high and ``hrdata`` is 0. The
                           first address phase taken is the one sampled at the third hclk edge after
                           hresetn rises. Registers read their reset values.
rst_core_n low             ``s_axis_tready`` and ``m_axis_tvalid`` are low. After the reset
                           ``s_axis_tready`` stays low until a START has been applied. ARMED and PENDING
                           read 0 two or three hclk cycles after the fall. Register values are kept.
=========================  ================================================================================

Each reset pin has the minimum length given in the specification's *Resets*, with both clocks running.

Meeting requests
----------------

Every case where two requests meet on one register, the command crossing or the stream boundary is
listed here with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - CTRL write with START while the crossing is busy (PENDING high)
     - Wait states until the crossing is free, then the write is taken. The core replaces any command
       still waiting with it, so the last command decides.
   * - CTRL write with START while PENDING is high only because the core holds a waiting command
     - Taken without wait states. The new command replaces the waiting one.
   * - START and STOP in one write
     - STOP. The set is not checked and CONFIG_ERROR is not set.
   * - STOP, then START, within one map
     - START decides at the map boundary. The core stays armed and the next map uses START's set.
   * - START, then STOP, within one map
     - STOP decides. The core disarms at the boundary and START's set is never used.
   * - START, then START with another set, within one map
     - The second set is used from the next map on.
   * - Invalid START while a command is pending
     - Held with wait states while the crossing is busy, like every CTRL write, then CONFIG_ERROR is
       set. The pending command is unchanged.
   * - Write to WINDOW, SCALE or MAP_ROWS during a map
     - No effect on the core until the next START, which applies at the next map boundary.
   * - Write to WINDOW, SCALE or MAP_ROWS directly before a CTRL START
     - START checks and sends the new values.
   * - AHB access in the first cycle after the bus reset ends
     - Taken normally. Registers read their reset values and a write takes effect.
   * - AHB access in the first cycle after the core reset ends as seen in hclk
     - Taken normally with the register values kept. A CTRL START is taken without further wait states
       if the crossing is free. STATUS reads ARMED 0 and PENDING 0.
   * - CTRL write while the core is in reset
     - Wait states from the second hclk edge after rst_core_n falls until hclk sees the core leave reset
       (two hclk edges after rst_core_n rises), then taken. Other register accesses proceed during the
       core reset. Each of these edges can be one later when the pin's edge falls in a flop's setup
       window.
   * - CTRL write whose data phase ends at the first or second hclk edge after rst_core_n falls
     - Taken without wait states, because hclk does not see the core reset yet. The command is lost in
       the crossing and PENDING clears. ``hreadyout`` changes only after hclk edges.
   * - hresetn falls during a held CTRL write
     - The write is abandoned and ``hreadyout`` goes high. A command that the core captures by the
       second clk_core edge after the fall is kept whole with its set. Any other command in the crossing
       is lost.
   * - CTRL write with START whose data phase ends at the first hclk edge after hresetn falls
     - The write completes in reset. Its request may or may not be sent, and the core either captures
       the whole written set or nothing of it.
   * - rst_core_n falls during a held CTRL write
     - The command in the crossing is lost, and the held write waits until the core leaves reset. It is
       then taken. If the crossing frees at the first or second hclk edge after the fall, the write is
       taken there instead, and its command is lost too.
   * - Map done or frame error reaching hclk as rst_core_n falls
     - Delivered whole if hclk captures it at the first or second hclk edge after the fall (MAP_DONE,
       HIT_COUNT and DONE_OVERRUN at one edge), otherwise lost whole.
   * - Event (map done or frame error) raised while the core sees the bus reset
     - Lost. STATUS and HIT_COUNT stay at their reset values. An event raised after the core's view of
       the reset has ended but before ``bus_reset`` ends is delivered once the bus reset ends.
   * - W1C write to STATUS at the edge where an event sets the same bit
     - The event wins and the bit stays 1. Other bits are cleared as written.
   * - Map done with MAP_DONE at 1, at the edge of a W1C write of bit 2
     - MAP_DONE stays 1 for the new map, HIT_COUNT takes the new count and DONE_OVERRUN is not set.
   * - Map done with MAP_DONE at 1, at the edge of a W1C write of bit 5 without bit 2
     - The overrun wins and DONE_OVERRUN stays 1.
   * - Map done with MAP_DONE at 1, at the edge of a W1C write of bits 2 and 5
     - No overrun, so DONE_OVERRUN is cleared. MAP_DONE stays 1 and HIT_COUNT takes the new count.
   * - Map done and frame error reach STATUS at the same edge
     - Both bits are set.
   * - A frame error while the previous frame error's handshake is still busy
     - The second is queued and sent when the first handshake ends. FRAME_ERROR is sticky, so it is set
       again only if software cleared it in between.
   * - Read of STATUS or HIT_COUNT at the edge where an event changes it
     - The order is free. The read returns the old or the new value, and the next read returns the new
       value. MAP_DONE and HIT_COUNT always change at the same edge, and so does DONE_OVERRUN when the
       map done is an overrun.
   * - Map's last beat with a STOP waiting, and a map start in the next cycle
     - ``s_axis_tready`` is low from the cycle after the last beat, so the map start is not transferred
       and stays on the bus.
   * - Map start inside a map with a STOP waiting
     - The beat is transferred and discarded, the old map ends with FRAME_ERROR and the core disarms.
   * - Map start inside a map with a START waiting
     - The old map ends with FRAME_ERROR, and the beat is row 0, beat 0 of a new map that uses the new
       set.
   * - Map start at the edge where a waiting STOP is applied with no map in progress
     - Not transferred, because ``s_axis_tready`` is low from the cycle after the capture. The beat stays
       on the bus, and the core disarms.
   * - Map start at the edge where a waiting START is applied with no map in progress
     - The beat begins a map that uses the new set.
   * - Framing error at the same edge as a virtual beat of the map's last completed row
     - The virtual beat's mask beat is not sent, nor any later one of that map.
   * - Beat without map start after a completed map
     - FRAME_ERROR (more rows than MAP_ROWS). The completed map's remaining mask beats, tlast and map
       done are not affected.
   * - Core reset during a map
     - Mask beats in flight are lost, no event is raised, and no tlast is sent.
   * - Core reset with DONE_OVERRUN or MAP_DONE at 1
     - Both are kept, with HIT_COUNT, unless a map done is delivered at the start of the reset as
       above. The first map done after the reset with MAP_DONE still at 1 sets DONE_OVERRUN.
   * - Bus reset during a map
     - The map continues and its mask beats leave. Its map done is lost if it falls in the reset.
   * - Bus reset with DONE_OVERRUN at 1
     - DONE_OVERRUN reads 0 from the reset on. The first map done delivered after the reset finds
       MAP_DONE at 0 and sets no overrun.
