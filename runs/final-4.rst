First routed and streamed design
================================

Run final-4 is make gds from the taps on (commit 611db1f has the same flow; the run started from 754dfc4, whose flow and RTL it equals), with six threads for the tree and global route and eight for the router. It took 45 minutes to the detailed route and 12 more for the ECO, the finishing stage and the GDS merge.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (SS)
     - worst hold (FF)
     - cells (no taps or fill)
   * - placement
     - not reported
     - not timed
     -
   * - clock tree (cts-4)
     - -42.8 ps
     - +5.8 ps
     -
   * - global route
     - -15.7 ps
     - +6.2 ps
     -
   * - ECO round 1, extracted
     - -1.8 ps
     - +3.2 ps
     -
   * - ECO round 2 and final, extracted
     - +0.7 ps
     - +7.4 ps
     - 89,572

The grid faults of route-3 are gone: the router left two markers, both M4 spacing between a bank's pin net and the top edge of a descriptor macro, which abuts the north bank row (u_bank[6] against u_ram_hi, u_bank[7] against u_ram_lo). Global route still overflowed by 597 tracks on M6 in the same two spots as route-3; the router closed them.

The clock tree came out deeper than in cts-3 (1,093 leaf buffers and 9 to 11 levels against 966 and 8 to 10, 363 to 380 ps against 304 to 322 ps from the builder), though the placement differs only by the row ends and the strap offset. After repair, the project's clock report on the final netlist and parasitics gives at SS an insertion of 395.6 ps (limit 380) and a skew of 44.5 ps (limit 60); typical and fast are within both (298.7 and 244.1 ps; 34.8 and 29.3 ps). The cause of the deeper tree is not yet known.

The own checks on the final netlist: SLVT 6.9% of 89,572 cells (limit 35%), the four-state run with no control output unknown after reset, and the scan shift through all 48 chains (19,340 flops) pass; the clock report fails on the insertion at SS.

The sign-off's structure check found each scan output with a second driver: synthesis had tied the outputs low through a tie cell and a buffer, and after stitching the buffer still drove a net of the port's name. The finishing stage now removes every buffer, inverter and tie cell that drives nothing (96 cells here); that finishing stage was rerun in a side folder to check it.
