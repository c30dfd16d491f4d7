First synthesis and the choice of TRAIN_SPAN
============================================

The RTL was synthesized at full size with the flow's settings (ORFS Yosys with read_slang, the SS
corner, an empty adder map, ``-noabc``, LVT then RVT then SLVT), once at each of three training
spans. Only ``TRAIN_SPAN`` on ``cfar`` changed between the runs, in a scratch copy of the tree.

.. list-table::
   :header-rows: 1

   * - TRAIN_SPAN
     - cells (Yosys, ten SRAMs included)
     - area with SRAMs (um2)
     - cell area (um2)
   * - 33
     - 39,244
     - 19,676
     - 5,631
   * - 41
     - 41,795
     - 20,023
     - 5,978
   * - 49
     - 43,916
     - 20,334
     - 6,290

From the synthesis statistics (TRAIN_SPAN 49)::

       43916 2.03E+04 cells
       Chip area for module '\cfar': 20334.246420

The training span moves only the delay lines, the corner taps and the OUTER_BINS field, about 2,300
cells over the whole range. Even at 49 the netlist stays below the target of about 50,000 cells. We set TRAIN_SPAN to
49, the value nearest the target, and add no logic to reach the figure. The placed count at
49 is 42,471 cells plus 6,237 taps (the placement record). The architecture estimate of about 40,000 logic cells
(rotation mux, tap muxes, four 25 x 16 multipliers, adders) is above what synthesis gives. We have not
broken the difference down by unit.

Not run: timing at synthesis. The cell counts of TRAIN_SPAN 33 and 41 were read from scratch runs that
are not kept.
