CI through detailed routing
===========================

Until commit 688f03c, CI stopped at placement and proved the placed netlist, so the routed design was built only by make signoff. From that commit on, ``make ci`` builds the layout at full size through the clock tree, global and detailed routing, the ECO and the finishing stage, holds the routed design to four gates, runs the early sign-off on the routed DEF, and proves the routed netlist equal to the RTL. Runs of CI from a fresh clone with an empty HOME decided its form and confirmed it:

- ci-route-1, at commit 688f03c, ran the layout steps one after the other in one lane, beside the RTL lane. It passed in 56.4 min (19:36:06 to 20:32:31 UTC on 2026-12-25).
- ci-route-2, at commit df2a3a6, runs the placed checks beside the clock tree and the routed design's early sign-off beside its gates and proofs. It passed in 48.8 min (20:32:50 to 21:21:38), with the same figures (runs/excerpts/ci-route-2.txt).
- ci-route-3, at commit ddd4822 (the records of the first two), passed in 53.6 min (21:25:56 to 22:19:29), while a whole sign-off run (signoff-7) ran beside it.

All three layouts are final-7 again: the final DEF of each run has the same MD5 sum (05c9cb56) as final-7's and release 1.0's, since every stage runs with its thread count pinned.

Gates on the routed design
--------------------------

The finishing stage now writes three reports besides its timing report. scripts/check_routed.py reads each, together with the router's check after the ECO stage and at the end:

.. list-table::
   :header-rows: 1

   * - CI step
     - what fails it
     - ci-route-2
   * - routed_markers
     - a router marker in 5_3_eco_drc.rpt or 6_drc.rpt
     - 0 and 0
   * - routed_wiring
     - a net with two or more pins and no wire, or a wiring fault (open, dead end or loop by metal) in 6_wiring.rpt
     - 0 unrouted nets, 0 wiring faults
   * - routed_slack
     - negative setup or hold slack, or a missing slow or fast scene of func, shift or mbist, in 6_final_slack.rpt (the router's extraction)
     - no negative slack in 9 scenes
   * - routed_structure
     - a macro outside the core, overlapping another, unplaced or in an orientation other than N or FN, a supply pin off its supply net, or a macro count other than 26, in 6_structure.rpt
     - 26 macros, 0 illegal; 2,011,242 supply pins, 0 unconnected
   * - early_routed
     - what the early sign-off judges (constraints in every mode and corner, unconstrained endpoints, exceptions that match nothing, taps) on 6_final.def
     - lock not applicable in a clone; placement, exceptions, constrained and sdc pass
   * - equiv
     - anything but a full proof of 6_final.v against the RTL
     - passes (460 outputs, 3,484 macro pins, 18,937 registers on each side)

The early sign-off judges constraints and taps but not macros or supply connections, so the structure gate covers those. Each stage, from placement on, also fails when a test net is over its slew limit (test-test-net-slew in CI). The gate fails on any line of a report that it cannot parse, on a missing report and on a wiring report that says ``unchecked``. test-check-routed feeds it ten bad reports (one marker, a garbled marker line, a missing file, an open, an unrouted net, an unchecked wiring, a negative hold slack of -0.40 ps, a missing scene, a macro overlap and an unconnected VDD pin), and each must end in the gate's own FAIL verdict; in both runs each did. On release 1.0's database, with one macro moved onto another and one cell's VDD pin cut, the finishing stage's code reported both, and with one net's wire removed the wiring check reported one fault.

Routed figures against final-7
------------------------------

.. list-table::
   :header-rows: 1

   * - figure (router's extraction)
     - final-7
     - ci-route-1 and ci-route-2
   * - setup slack, func and mbist at SS
     - +19.5 ps
     - +19.51 ps
   * - hold slack at FF (every mode)
     - +6.7 ps
     - +6.72 ps
   * - setup slack, shift at SS
     - +5,291.5 ps
     - +5,291.47 ps
   * - global route, after repair
     - 648 edges over the adjusted capacity by 653 tracks, all with free tracks (its log; the record's table gives 624 tracks)
     - the same
   * - router markers after detailed routing, the ECO and at the end
     - 0
     - 0
   * - ECO rounds
     - one (setup +19.5, hold +6.7 ps at its start)
     - the same
   * - test nets, worst slew at the end
     - 279.6 ps (limit 320)
     - 279.6 ps
   * - design area at the end
     - 47,952 um2, 62%
     - the same

Stage times
-----------

Times are from the logs' write times, in seconds. Final-7's come from its build folder; the load on the machine during that run is not recorded. In both CI runs the RTL lane ran beside the first part of the layout: its bench with coverage and mutants, on six cores, ended after 13.5 and 13.8 min, and the 16-entry bench followed.

.. list-table::
   :header-rows: 1

   * - step
     - final-7
     - ci-route-1
     - ci-route-2
   * - synthesis
     -
     - 52
     - 42
   * - floorplan to placement
     -
     - 80
     - 73
   * - early sign-off, floorplan check and placed proof
     -
     - 590 (before the tree)
     - 570 (beside the tree)
   * - clock tree
     - 2,120
     - 1,460
     - 1,686
   * - global route
     - 375
     - 235
     - 271
   * - detailed route
     - 409
     - 114
     - 131
   * - ECO
     - 115
     - 98
     - 102
   * - finishing
     - 131
     - 112
     - 112
   * - routed gates and their tests
     -
     - 10
     - 6
   * - early sign-off on the routed DEF
     -
     - 490 (after the gates)
     - 510 (beside the proofs)
   * - routed proof and its bad-input test
     -
     - 143
     - 191
   * - whole CI
     -
     - 3,385 (56.4 min)
     - 2,928 (48.8 min)

CI takes this long because it lays out the whole design: the clock-tree stage alone takes 24 to 28 min at the four threads that keep the layout equal to final-7's, and the early sign-off takes about 8.5 min on each of the placed and routed designs. Of the tree stage's 1,686 s in ci-route-2, its timed commands account for 655 s (the timing repair after the tree 467 s, the tree builder 53 s); its log does not break down the rest. We expect most of it to be the search for each SRAM clock pin's net (26 pins, up to 12 nets each), where every try re-estimates the wires and asks the timer for the pin's arrival, but this has not been measured. Running the placed checks beside the tree made the tree 226 s slower but took 590 s off the critical path.

Weaknesses of the gates
-----------------------

- The structure gate checks supply connections in the netlist (each supply pin on a supply net), not in metal; the grid's metal is judged only by sign-off's grid and drop checks, which CI does not run.
- The slack gate reads each scene's worst slack; a scene with no constrained path would report a very large slack and pass. The early sign-off's constrained check, run on the same DEF, is what catches unconstrained endpoints.
- The unrouted-net count takes nets with two or more pins, so a net with a single pin (an undriven input or an output without load) is not judged by this gate.

What was not run
----------------

CI does not write the GDS, the layout picture or the hand-off views, and it runs no whole sign-off: slack with 5% OCV at sign-off's extraction, clocks, electrical, DRC, LVS and the drop stay with make signoff. The lock check is not applicable in a clone outside the project's own checkout, as before.
