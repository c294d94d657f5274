Trials on the drop and the clock tree
=====================================

Two sets of trials ran in scratch copies of the flow, on placements of the 80-entry netlist, to find the causes of the two largest misses and the changes for the next pass. Neither change is in the flow yet.

ir-trials-1: static drop
   A drop analysis at the vectorless estimate of 251 mW (every input toggling, typical corner), fed at the bump feed points, on the grid of commit 80688d7. Making layers ideal in turn located the drop in the rails and the rail stacks: with M1, M2 and V1 ideal the worst drop fell from 84.2 to 21.8 mV (VDD) and from 123.5 to 43.6 mV (VSS), with M8, M9 and V8 ideal only to 59.0 and 102.4 mV. The worst VDD node carries about 50 uA per um of rail, twenty times the average, at XOR gates of the CRC logic to which the estimate gives 6 to 55 transitions a cycle; the sign-off's zero-delay workload counts at most one. The worst VSS node is a rail in a pin channel fed from one end, 10 um from its only stack, since the nearer strap lies over the macro; 737 rail segments had a point over 10 um from a stack. With every net toggling once a cycle (265 mW) the grid still dropped 46.5 and 64.5 mV.

   Changes tried (drop VDD / VSS at the estimate): more via columns on the rail stacks, 2 to 16, 84 to 67 / 124 to 106 mV; M9 straps every 2.5 um instead of 5, 48 / 43 mV; 1.4 um straps every 2.5 um with four columns, 40.3 / 33.8 mV, with no global-route overflow and every rail within 6 um of a stack. That last one is the change for the next pass. It still misses the 16.8 mV limit at this estimate, whose activity is itself too high; the sign-off's figure from the virus simulation decides.

cts-trials-1: clock tree
   On final-4's placement the builder's tree was one level deeper than in cts-3 (1,359 buffers against 1,081, 363 to 380 ps against 304 to 322 ps). The clk pin lies over the joint of two abutting north banks, the builder buffered the port net in a pin channel and ran about 150 um of wire over the bank row to a root that it moved and doubled. Trials up to the SRAM pin hook-up, latency as the late arrival at every register and SRAM clock pin at SS:

   .. list-table::
      :header-rows: 1

      * - setting
        - latest arrival
        - spread
      * - LVT buffers, skew limit 30 ps (the flow)
        - 413.2 ps
        - 33.8 ps
      * - SLVT buffers, skew limit 30 ps
        - 317.0 ps
        - 45.2 ps
      * - SLVT buffers, skew limit 20 ps
        - 336.5 ps
        - 27.6 ps

   SLVT root, tree and SRAM clock buffers with a 20 ps limit is the change for the next pass, with the clk pin moved off the bank joint. Setup and hold after repair, and the leakage of an SLVT tree, were not measured.
