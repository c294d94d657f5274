Layout final-7
==============

Final-7 is the third layout pass: the netlist of the second RTL freeze (commit 3af007b, 64 tracker entries, 44 more clock gates) in the fixed outline of 344.196 x 231.12 um, laid out by the flow of commit c68fa10 from a clean checkout (the run of make that the closing sign-off run signoff-6 then used, at commit 7e5bbfe, whose later changes touch no stage input). It is the first layout whose flow carries the grid rule of route-markers-1 and the test-net repair of test-nets-1.

Results
-------

Figures by the router's own extraction at the slow (setup) and fast (hold) corners, as the stages print them, and by the project's own clock report on the final netlist and parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - floorplan
     -
     -
     - 58.00% starting utilization (10,275 um2 of cells and 34,430 um2 of macros in a 77,084 um2 core); 1,675 grid stacks cleared from the macro pins' tracks
   * - placement
     - +4.1
     -
     - 61.4% utilization; test nets worst 245.1 ps of slew
   * - clock tree
     - -13.3 (TNS -91.9)
     - +7.0
     - 1,608 buffers from the tree builder; test nets worst 193.6 ps
   * - global route
     - +14.8
     - +6.8
     - 624 tracks over the adjusted capacity, all on edges with free tracks; no antenna violation; test nets worst 253.6 ps
   * - detailed route
     -
     -
     - no router marker
   * - ECO (one round) and final
     - +19.5
     - +6.7
     - no router marker; test nets worst 279.6 ps at u_bank[19]'s out_data[126] scan enable, none over 320 ps

The final netlist has 84,558 standard cells without taps and fill (11,543 taps), of which 8,120 are hold cells and 1,635 clock-tree buffers (with the SRAM clock buffers), against the plan's 85,000. The table gives func; BIST has the same slack at each corner, and shift, at 100 MHz, has 5,291.5 ps of setup slack at SS and the same hold slack as func.

Clock tree
----------

From the project's clock report on the final netlist (scripts/clock_report.tcl, func sessions; the sessions of shift and BIST run in the closing sign-off's own checks):

.. list-table::
   :header-rows: 1

   * - corner
     - clk sinks
     - insertion (ps)
     - skew (ps)
   * - SS
     - 18,692
     - 317.5
     - 29.6
   * - TT
     - 18,692
     - 245.7
     - 24.2
   * - FF
     - 18,692
     - 209.1
     - 21.9

Both limits (60 ps of skew, 380 ps of insertion) are met. The tree stage's own report of the placed tree, with the estimated wires, gave a skew of 63.6 ps at SS between an SRAM clock pin (258.7 ps) and a register (322.3 ps); the report of the final layout, with the extracted wires and the same SRAM pins, gives 29.6 ps.

What changed against final-5
----------------------------

The test nets, which had 73 pins over the slew limit in signoff-4, stay under it at every stage, and the router leaves no marker at any macro pin edge. Setup slack at the end is +19.5 ps against +10.4 ps, with 3,414 fewer cells, although delay cells no longer serve setup repair (which cost about 15 ps at global route in test-nets-1). The clock tree is 9 ps later at SS (317.5 against 309.1 ps), for the 44 new gates in its branches.

Not checked here
----------------

The sign-off's own timing, drop, DRC, LVS and electrical checks, and the clock report's shift and BIST sessions, are those of the closing run (runs/signoff-6.rst).
