Runs
====

One line for each run that decided something. Slack is at SS (0.63 V, 100 C) in func mode with OCV
and uncertainty in; before the clock tree it uses ideal clocks. Area is the standard-cell area, taps
included once placed, with the ten SRAMs (14,045 um2) left out. Figures marked (sign-off) are sign-off's
cell area, which leaves the taps out.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, TRAIN_SPAN 33, 41, 49
     - ba4e44f (RTL as committed, TRAIN_SPAN edited per run)
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 5,631 / 5,978 / 6,290
     - first_synthesis.rst
   * - trial placement, TRAIN_SPAN 33
     - 8e63bd9 with the flow of ba4e44f
     - detailed placement
     - +31.3
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - not recorded
     - trial_placement.rst
   * - placement, TRAIN_SPAN 49
     - ba4e44f with TRAIN_SPAN 49
     - detailed placement
     - +8.7
     - 0
     - not run
     - not run
     - not run
     - 7,463
     - trial_placement.rst
   * - clock tree on the cloned database
     - 6f8c76c
     - clock tree with repair
     - +9.6
     - 0
     - +6.3
     - n/a
     - n/a
     - not recorded
     - first_route.rst
   * - first detailed route (tree without cloning)
     - 6f8c76c, route.tcl before its fill fix
     - detailed route, stopped at fill
     - +0.5 (global routes)
     - 0
     - -10.1 (FF, global routes)
     - 0
     - 2
     - not recorded
     - first_route.rst
   * - second route, cloning in
     - 6f8c76c
     - fill and GDS
     - -27.9
     - -104.4
     - -3.5
     - 0
     - 0
     - 8,518
     - first_route.rst, stage_slack.rst
   * - first whole sign-off run, on the second route
     - 6f8c76c (flow), RTL of 3a401c8
     - signoff run, every check
     - -27.9 (sign-off)
     - -104.4
     - -58.6 (shift-mode removal)
     - 0
     - PASS (116 windows)
     - 8,337 (sign-off)
     - first_signoff.rst
   * - third route, ECO in the routing session, then make signoff
     - 27aff07 (layout), 135b7fa (sign-off)
     - signoff run, every check; SIGNOFF OPEN
     - +10.7 (sign-off)
     - 0
     - +2.1 func; -8.8 shift-mode removal
     - 0
     - PASS (116 windows)
     - 8,484 (sign-off)
     - third_route.rst, signoff_run.rst
   * - input-path fix through the clock tree and routing
     - 7d5ebe4
     - detailed route, before the ECO
     - +8.9 (flow's extraction)
     - 0
     - -4.3 (before the ECO)
     - 0
     - 2 router markers (M4 spacing)
     - not recorded
     - input_path.rst
   * - hand-off views, plain SDC read back in sta
     - 27aff07 (layout), 135b7fa (hand-off database)
     - views and readback
     - +10.7 (readback, func SS)
     - not measured
     - +2.1 func; -8.5 shift-mode removal (readback)
     - n/a
     - n/a
     - not measured
     - views.rst
   * - frozen outline from an empty build folder, then make signoff
     - 1200c7e (stages), eb5c704 (sign-off)
     - signoff run, every check; SIGNOFF PASS
     - +13.6 (sign-off)
     - 0
     - +4.3 func and shift (FF)
     - 0
     - PASS (116 windows), 0 router markers
     - 8,538 (sign-off)
     - frozen_route.rst, views.rst
   * - release 1.0, make signoff from a clean clone with an empty build folder
     - 8427665
     - signoff run, every check, own checks; SIGNOFF PASS
     - +13.6 (sign-off)
     - 0
     - +4.3 func and shift (FF)
     - 0
     - PASS (116 windows), 0 router markers
     - 8,538 (sign-off)
     - release.rst
   * - flat timing under a generated top, release 1.0 database
     - 8427665 (database), 4af33b5 (check)
     - make flat-timing, func and shift at SS and FF; FLAT PASS
     - +13.6 (func SS, flat and alone)
     - not measured
     - +4.3 (FF, flat and alone)
     - n/a
     - n/a
     - n/a
     - flat_timing.rst
   * - hold ECO with buffers at the load pins, release 1.0 route
     - 64cb9df
     - eco_hold stage; stopped in the sign-off command
     - +12.6 (the stage's own timing)
     - 0
     - +6.5 func and shift (FF)
     - n/a
     - 0 router markers after five iterations
     - not measured
     - hold_eco.rst
   * - release 1.1, hold ECO by threshold voltage
     - 5d793c1 (stages up to routing from 35344f9, the same inputs)
     - signoff run, every check, own checks; SIGNOFF PASS
     - +13.6 (sign-off)
     - 0
     - +7.2 func and shift (FF)
     - 0
     - PASS (116 windows), 0 router markers
     - 8,538 (sign-off)
     - release_1_1.rst, hold_eco.rst
   * - ECO 1, held-net route of the 140 changed nets (early scripts)
     - working tree before b6dd1cc
     - scratch detailed route; stopped after 36 minutes
     - not timed
     - not timed
     - not timed
     - n/a
     - 12 to 15 markers left (shorts against held wires)
     - n/a
     - eco1.rst
   * - ECO 1, incremental route in the ECO's session
     - b6dd1cc (database: release 1.1 stages)
     - ECO stage, hold ECO stage (nothing swapped), hand-off, signoff run of cfar_eco1 with --record;
       SIGNOFF PASS, own checks pass after the stage slack fix (444e0ba)
     - +12.6 (sign-off)
     - 0
     - +6.5 func and shift (FF)
     - 0
     - PASS (116 windows), 0 router markers after seven iterations
     - 8,574 (sign-off)
     - eco1.rst
   * - release 1.2, one make signoff from an empty build folder
     - 306430d
     - every stage of cfar and cfar_eco1, both signoff runs with --record and every own check, then
       --release on both; SIGNOFF PASS on all four runs
     - +12.6 (sign-off; cfar +13.6)
     - 0
     - +6.5 func and shift (FF; cfar +7.2)
     - 0
     - PASS (116 windows), 0 router markers
     - 8,574 (sign-off)
     - release_1_2.rst
   * - ECO 2, held-net route with the changed nets that only gained pins kept as routed nets
     - 94f6961 (database: release 1.2 hand-off of the development build)
     - scratch detailed route; stopped after 11 iterations
     - not timed
     - not timed
     - not timed
     - n/a
     - 58 markers left (54 shorts of old wires against keep-out shapes)
     - n/a
     - eco2.rst
   * - ECO 2, held-net route with branches (development build)
     - 101490b (database: release 1.2 stages of the development build)
     - ECO stage, check-only hold stage, hand-off, make signoff with --record on all three
       configurations; SIGNOFF PASS on each, every own check passes
     - +12.6 (sign-off)
     - 0
     - +6.5 func and shift (FF)
     - 0
     - PASS (116 windows), 0 router markers after four iterations
     - 8,574 (sign-off)
     - eco2.rst
   * - release 1.3, one make signoff from an empty build folder
     - 89a789c
     - every stage of cfar, cfar_eco1 and cfar_eco2, the three signoff runs with --record and every own
       check, then --release on all three; SIGNOFF PASS on these six runs (a first --release run on
       cfar, beside two of them, was ended by the kernel for memory and made again)
     - +12.6 (sign-off; cfar +13.6)
     - 0
     - +6.5 func and shift (FF; cfar +7.2)
     - 0
     - PASS (116 windows), 0 router markers
     - 8,574 (sign-off)
     - release_1_3.rst
   * - ECO 3, first held-net route of the release 1.4 patch (scratch, on the 1.1 hand-off database)
     - uncommitted patch before 6472156
     - netlist patch and held-net route only
     - not timed
     - not timed
     - not timed
     - n/a
     - 1 router marker (branch against a clock trunk's spacing keep-out), then 2 and 1 in two variants
     - n/a
     - eco3.rst
   * - ECO 3, held-net route with branches (development build)
     - 6472156 (database: release 1.3 stages of the development build)
     - ECO stage, check-only hold stage, hand-off, views, signoff with --record on cfar_eco3, every own
       check; SIGNOFF FAIL (frozen layers, routing, equiv), own checks pass
     - +12.6 (sign-off)
     - 0
     - +6.5 func and shift (FF)
     - 0
     - DRC PASS; routing FAIL, 2 corner-spacing markers on M2 (router reported 0)
     - 8,574 (sign-off)
     - eco3.rst
