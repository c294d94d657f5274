First detailed route at full size
=================================

Run route-3 (commit 1999e13) took the 80-entry netlist through the clock tree, global route with repair and detailed route: make route, six threads for the tree and global route, eight for the router.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (SS)
     - worst hold (FF)
     - cells (no taps)
     - note
   * - placement (place-3)
     - +15.1 ps
     - not timed
     - 78,862
     - ideal clock
   * - clock tree (cts-3)
     - -21.8 ps
     - +5.4 ps
     - 84,996
     - 949 tree buffers, 4,934 hold buffers
   * - global route (route-3)
     - -0.1 ps
     - +8.2 ps
     - 88,318
     - 707 tracks of overflow, all but 8 horizontal on M6
   * - detailed route (route-3)
     - not timed
     - not timed
     - 88,318
     - 2 markers on signal nets, 5,073 on the grid

The clock tree's worst paths still start at the channel ready inputs: ch1_ready reaches u_chan[1].u_port.head_sel[0] through a buffer tree of six inverters and three gates (229 ps), and the port register's clock arrives 46 ps before the late mean arrival that the input delay counts from. Repair at global route closed it to -0.1 ps.

The overflow sits in two spots: the south pin channel of the third bank pair (x 140 to 180 um, y 0 to 40 um) and above the descriptor macros (x 160 to 200 um, y 120 to 160 um). Over the bank rows the macros block M1 to M4, so every horizontal route crosses them on M6. The router still closed every signal net to two markers within six passes (about a minute each).

The 5,073 other markers are faults of the grid. Rails ran up to the channel-side edges of ten macros whose edges fall off the site grid, 2 to 6 nm from or into their M1 and M2 obstructions (3,744 spacing and 1,248 short markers), and the 68 bump pins lay 0.8 um beside their M9 straps, because the grid builder takes a strap's offset to its centre. The rows now end 0.1 um short of the macros' sides and the straps are placed by their centres; run 4 repeats the flow from the taps with both fixes.

Cell count: at 80 entries the design holds 88,318 cells after global-route repair, 3.9% over the 85,000 of the plan. The 64-entry netlist had 80,970 after the clock tree, so it would likely have come nearer once global-route repair is added; the plan's estimate left out the 3,300 cells that repair at global route adds.
