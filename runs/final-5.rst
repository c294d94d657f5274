Second routed and streamed design
=================================

Run final-5 is make gds from the floorplan on, at commit e577665 (the second layout pass of the design plan: 1.4 um M9 straps every 2.5 um with a cut pitch on the stacks, a buffer on every signal port, SLVT clock buffers with a 20 ps skew target, the clock pin over the third north pair's channel, eight rows under the descriptor macros). Four threads for the tree and eight for the router, as the flow sets them; placement took 3 minutes, the tree 27, global route 6, detailed route 3, the ECO 3, finishing 2 and the GDS merge 8.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (SS)
     - worst hold (FF)
     - note
   * - placement (place-4)
     - -28.3 ps, ideal clock
     - not timed
     - one endpoint, ch0_ready to beat_sel[2], behind the new input buffer
   * - clock tree
     - -43.5 ps
     - +5.5 ps
     - 153 endpoints fail, all behind chN_ready; the capture registers of the channel ports are clocked about 49 ps before the registers that the port budgets follow
   * - global route
     - +14.2 ps
     - +7.0 ps
     - 2,898 hold buffers; 451 tracks of overflow on 444 gcell edges, all with free tracks
   * - ECO, extracted
     - +10.4 ps
     - +6.8 ps
     - no repair round needed
   * - final
     - +10.4 ps
     - +6.8 ps
     - 87,972 cells without taps or fill

The router left four markers, all at u_bank[5]'s west (pin) edge on M4: the wires of rd_out pins at y = 160.15 and 168.2 um short the macro's obstruction and lie under the spacing to its VDD and VSS pins. Bank 5's pin edge lies under an M9 strap (x = 156.15 to 157.55 um), whose stacks land on the macro's M4 supply pins 0.45 um inside that edge; but so do the pin edges of 16 other macros (found from the DEF's placements and the strap pitch), which routed clean, so the cause is not known. The ECO's route could not mend them in six rounds. A trial in a scratch copy (markers-1) that barred M5 from a 0.3 um strip along every macro's pin edge and routed the two nets again left 74 markers, since routed wires already crossed the strips; the obstruction belongs in the floorplan, before routing, if at all. The sign-off's layout rule check cannot see these markers, because the SRAMs have no layout in the GDS.

The project's own checks on the final netlist and parasitics (make back-checks) all pass: the clock report gives an insertion of 309.1 ps and a skew of 35.7 ps at SS (limits 380 and 60), 238.0 and 25.3 ps at TT, 204.1 and 23.8 ps at FF, in func and mbist alike; in shift the 15,230 clock pins behind clock gates held open have no arrival in the timer and are not measured there (their tree is the one measured in func). SLVT is 9.3% of 87,972 cells (LVT 10.6%, RVT 80.2%); the four-state run has no control output unknown in 1,000 cycles after reset; the scan shift passes all 48 chains (19,340 flops).

Run final-6 and partial sign-off signoff-5p
-------------------------------------------

Run final-6 is the flow of commit 26d99d4 (the placement stage marks the cells of the scan_en and test_mode buffer trees dont-touch: 1,328 and 3 cells) from the floorplan on, in a side build. Setup +2.4 ps and hold +6.2 ps by the router's extraction, 88,138 cells, two router markers on one net at u_bank[5]'s pin edge; the own checks pass (insertion 306.7 ps and skew 33.6 ps at SS, SLVT 9.2%, four-state, 48 chains).

signoff-5p ran structure, equiv, lvs, parasitics, electrical, slack, corners and routing on it (signoff run --only, its own output folder, in a side worktree at 26d99d4). Structure, equiv, lvs, parasitics, slack (54 of 54) and corners pass. Electrical still fails: 51 pins over the 320 ps slew limit at SS (4 at TT), worst 504 ps at u_bank[16]'s clock gate SE pin. The clock gates' SE pins are fed through logic gates from test_mode, beyond the buffer tree that the change marks, and the clock-tree stage's sizing again turned the buffer rebuffer1 on that net from a BUFx3 into an HB1xp67 delay cell. The change for the next pass is to mark the whole cone that test_mode and scan_en hold constant, or to bar the delay cells from every repair but hold repair. Routing had not finished when the run was ended to land; runs/excerpts/signoff-5p.txt holds its console.
