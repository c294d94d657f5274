Placement with the thin cells barred
====================================

Run place-2 is the front end of the flow (make front) on the same netlist as place-1, with four changes in the flow.

Timing repair in place-1 had filled the worst paths with the thin ``xp`` cells (INVxp33, NAND2xp5 and the like), whose drive is too weak for the wire lengths between the bank rows and the channel ports; repair then chased its own slew. The repair now has those cells, the scan-less DFFHQx4 and a clock gate of its own on its don't-use list (flow/libraries.tcl). The core height is a whole number of eight rows, so that a bank flush with the north edge also has its pins on the M4 tracks, and the pads are 17 um.

The floorplan check had failed five items on place-1. Three were faults of the check: it lost a chain wherever the stitcher had put a buffer into it, so it also counted those chains' flops as unchained, and it read the via stacks of the grid as supply wires on M3 to M7. It now follows chains through buffers and inverters and reads only stripes, rails and rings as supply wires. Two were faults of the flow: the north row of banks sat off the core edge, because the core height was not a whole number of eight rows, and the bump check failed on the old 16 um pads and passes on the 17 um ones; which detail of the old pins it objected to was not recorded before they were redrawn.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - worst setup slack at SS
     - -38.4 ps
     - -1.0 ps
   * - total negative slack
     - -337 ps
     - -1.0 ps
   * - standard cells (no taps)
     - not measured
     - 74,714 (and 11,532 taps, 26 macros)
   * - utilization after placement
     - 60.8%
     - 61.1%
   * - floorplan check
     - 5 of 14 fail
     - 14 of 14 pass

The one failing endpoint is ``u_chan[3].u_port.fifo_count[0]`` at -1.0 ps, a channel port's word count, whose path runs from the sequencer's credit logic. The trial global route (not kept) has no overflow, with 13.6% of the tracks used over M2 to M7 and the tightest spot at 113% in a 2 um square next to a bank pin row.

Unchecked: hold, clock tree, routing. Repair times: repair_design 4 s, repair_timing 23 s.
