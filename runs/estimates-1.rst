Estimates for the plan: cells by unit, tracker size, hold cells and drop
=========================================================================

These runs made the derived figures of the design plan. They ran on the RTL and the placed design of run place-2 (commit 6eb66ba), in scratch folders, with copies of the project's scripts changed as stated; the copies are not committed, so the runs are described here in enough detail to be made again.

synth-hier-1
   The synthesis script with the unit borders kept in place (keep-hierarchy in place of across) and four threads: 73,834 cells with the macros, 18,721 registers, 44,255 um2. It gives the cells by unit in the plan's cell table.

synth-sweep-1
   The same script with the borders optimised across, as in the flow, at TRACKER_ENTRIES = 16, 32, 48, 64 and 80 (the parameter set at elaboration in the copy only). At 64 it gave exactly the flow's netlist of place-2. The tracker grows by about 3,600 cells and 624 registers for each 16 entries; the block synthesizes to 52,962, 58,418, 61,922, 65,109 and 69,070 standard cells.

hold-est-1
   Timing of the placed design of place-2 at the fast corner with ideal clocks and the 8 ps hold uncertainty, in func and shift: 2,537 of the 3,458 macro inputs fail hold by up to 7.3 ps and 3,369 lie within 40 ps; 17 register endpoints fail, all scan inputs, and 5,200 scan inputs lie within 25 ps. The plan counts 5,500 hold cells from it.

power-est-1
   Power of the placed design of place-2 at the typical corner with wires from placement and every input toggling each cycle: 210 mW in the standard cells, 156 mW at the default input activity of 0.1; the macros add 39.4 mW at one access a cycle. A static drop analysis at that power, fed at the bump feed points of the grid stage, gave 33% on VDD and 44% on VSS on that grid, and 120 and 168 mV with the rails made ideal.

grid-1
   The same drop analysis (251 mW) before and after the M8 straps across the bank rows (commit 80688d7), each on a placement of the 80-entry netlist: VDD 277 mV (39.6%) before and 85.1 mV (12.2%) after, VSS 336 mV (48.1%) and 124 mV (17.8%). check_power_grid passes on both nets, the floorplan check passes, and the trial global route has no overflow. The drop stays far over the limit of 16.8 mV, with its worst spots in the standard-cell area 38 to 50 um from the nearest bump of the net; the cause is not yet found.

These are estimates. The sign-off's power and drop come from the power-virus simulation of the final netlist with extracted wires, which had not been run when these were made.
