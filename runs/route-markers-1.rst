Router markers at the macro pin edges
=====================================

Run route-markers-1 looks for the cause of the router markers that final-5 (four) and final-6 (two) left at u_bank[5]'s pin edge, and tries the fix. The analysis read the router's reports and routed DEFs of both runs, the sign-off's routing folder of signoff-4, the platform's LEF of fakeram_256x128 and the grid in 2_3_pdn.def. The trial ran the flow of commit e47d8ad, whose layout scripts are those of final-6 (commit 26d99d4), with the changed flow/pdn.tcl, from the floorplan through the ECO and the final stage, in a side build (four threads, eight for the router). The GDS was not written.

The markers
-----------

Every marker is on M4 at x = 156.39 to 156.46 um, on two rd_out nets of bank 5. The router's report of final-5 reads:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_bank\[5\].u_sbuf._0193_ net:VSS
           bbox = (156.4400, 160.1520) - (156.4570, 160.1760) on Layer M4
   violation type: Short
           srcs: net:u_bank\[5\].u_sbuf._0193_ inst:u_bank\[5\].u_sbuf.u_ram.u_macro
           bbox = (156.3920, 160.1280) - (156.4570, 160.1520) on Layer M4

with the same pair for _0221_ at y = 168.19 to 168.24 um (against VDD). Sign-off's routing check of signoff-4 lists the same four at their centres (156.448, 160.164 and 156.436, 160.140 for _0193_). In final-6 only the pair of _0221_ is left.

Both wires are one M4 shape each. In the routed DEF, _0193_ (rd_out[45]) comes down M5 on the track at x = 156.396 um and ends in a via on the pin:

.. code-block:: text

   + ROUTED M4 ( 156404 160140 ) RECT ( 3 -12 53 12 )
   NEW M5 ( 156396 159888 ) ( * 160140 )
   NEW M4 ( 156396 160140 ) ( 156404 * )
   NEW M4 ( 156396 160140 ) VIA45

The RECT is the router's patch for M4's minimum area (0.002 um2, 84 nm at the 24 nm width). The via's M4 pad, which covers the pin, is 46 nm long, so the router added 50 nm to the east, from x = 156.407 to 156.457 um. East is into the macro, which gives the Short with the obstruction. The patch also runs 17 nm under the end of the VSS pin 24 nm above it (from x = 156.440 um), which the router reports as Metal Spacing.

The macro
---------

In the LEF of fakeram_256x128 the signal pins are M4 squares of 24 x 24 nm at the pin edge, centred 0.060 + 0.288 k um above the macro's origin in four groups (267 pins). The VDD and VSS pins are M4 bars 96 nm high, from 0.048 um inside the pin edge to 0.048 um short of the far edge, one every 0.384 um in turn. The obstruction covers the whole macro on M1 to M4. A pin can therefore be reached only along its own M4 track from outside, or by a via from M5 onto the 24 nm square.

Every macro sits with its pins on the M4 tracks (pitch 0.048 um from y = 0.012 um): the north row's origin at y = 147.12, the south row's at 2.16 and the descriptors' at 123.36 um all do. So the macros of one row differ only in x, through the strap pitch and the M5 tracks, and in orientation.

The grid in front of the pins
-----------------------------

Rows are 0.27 um high and pins 0.288 um apart, so along a pin edge the offset from a pin to the nearest rail advances by 18 nm a pin and repeats every 15 pins (4.32 um). About a third of the pins lie within 48 nm of a rail, where a 24 nm M4 shape on the rail blocks a wire on the pin's track. The channel rails end about 0.1 um short of the macros, and where an M9 strap of the rail's net covers that end the grid stands a stack from M2 to M9 on the overlap. Its M4 pad then lies on the pin's track, just outside the edge.

At bank 5 (R0, pins on the west edge at x = 156.392 um) the VDD strap spans x = 156.147 to 157.547 um and the rails end at 156.276 um. On every VDD rail along the macro the stack's M4 pad spans x = 156.150 to 156.274 um, with M5 to M7 above it out to 156.263 um. That leaves 118 nm of M4 in front of the pins. rd_out[45] (y = 160.128 to 160.152 um) lies 6 nm above the pad on the rail at y = 160.110 um, and rd_out[73] (y = 168.192 to 168.216 um) lies on the rail at y = 168.210 um itself. The macro grid's own stacks on the supply pins begin 0.46 um inside the edge (M4 pad x = 156.853 to 157.133 um) and play no part.

Inside the 118 nm the router reached most such pins with an M4 stub to an off-track via: rd_out[13], [15] and [43] by V4 at x = 156.348 um, rd_out[28], [30], [58], [60] and [88] by V3 at 156.357 um. For [45] and [73] it used the M5 track at x = 156.396 um, 4 nm inside the pin, and so the patch described above. In final-6 the router reached [45] by the V3 at 156.357 um and left only [73], which shows how little room there is.

Twelve of the 26 pin edges have such stacks in front of their pins. The other 14 lie in gaps between the straps, or under a strap whose stack on the rail ends at least 0.51 um from the edge. Distances are from the pin edge to the nearest grid metal on M3 to M7 within 60 nm of a pin's centre line. The M5 track column gives the first M5 track at or inside the pin edge, measured into the macro. A value under 24 nm puts a track over the pin.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation (pins face)
     - pin edge x (um)
     - edge to strap centre (um)
     - nearest stack (nm)
     - M5 track (nm)
     - markers (final-5, final-6)
   * - u_bank[5]
     - R0 (west)
     - 156.392
     - -0.455
     - 118
     - 4
     - 4, 2
   * - u_bank[22]
     - MY (east)
     - 274.856
     - +0.509
     - 109
     - 44
     - 0, 0
   * - u_ram_hi
     - MY (east)
     - 189.832
     - +0.485
     - 135
     - 28
     - 0, 0
   * - u_bank[6]
     - MY (east)
     - 189.832
     - +0.485
     - 135
     - 28
     - 0, 0
   * - u_bank[12]
     - MY (east)
     - 34.756
     - +0.409
     - 143
     - 40
     - 0, 0
   * - u_bank[21]
     - R0 (west)
     - 241.416
     - -0.431
     - 144
     - 36
     - 0, 0
   * - u_bank[13]
     - R0 (west)
     - 49.336
     - -0.011
     - 271
     - 20
     - 0, 0
   * - u_bank[4]
     - MY (east)
     - 141.812
     - -0.035
     - 273
     - 8
     - 0, 0
   * - u_bank[20]
     - MY (east)
     - 226.836
     - -0.011
     - 274
     - 24
     - 0, 0
   * - u_bank[23]
     - R0 (west)
     - 289.436
     - +0.089
     - 302
     - 16
     - 0, 0
   * - u_ram_lo
     - R0 (west)
     - 204.412
     - +0.065
     - 303
     - 32
     - 0, 0
   * - u_bank[7]
     - R0 (west)
     - 204.412
     - +0.065
     - 303
     - 32
     - 0, 0
   * - the other 14
     -
     -
     -
     - 511 to 1,427
     -
     - 0, 0

Bank 5 is the only pin edge where three things meet: pins that face west, a stack closer than 150 nm, and an M5 track over the pins. The router put its patch to the east in every case seen. At the east-facing bank 22 (109 nm) it reached 32 pins by a via on the pin in both runs, and each patch ran out into the channel. Bank 21 faces west at 144 nm but has no track over its pins, and banks 13 and 23 have one but 271 and 302 nm of room. The edges fall on these different offsets because a pair is 48.02 um wide and a channel 14.58 um, neither a whole number of the 2.5 um strap pitch. So any change of outline or macro count moves the risk to other banks, and no single strap phase clears every edge.

The fix
-------

The grid script now removes, right after the grid builder, every stack with metal on M3 to M7 within 0.5 um of a macro's signal pin along the pin's layer, or within one M4 track (0.048 um) across it, together with the stack's M5 and M6 fill. The pins are read from the placed macro instances, so the rule holds for any macro, orientation and outline. The rails and their vias from M1 to M2 stay. A rail so loses the stack at its macro end, and its next stack lies one strap pitch of its net (5 um) further in. Clearing the pins in the floorplan instead would mean setting every pin edge between two straps, and that needs channels and pairs of whole strap pitches, which breaks the abutting pairs of the plan.

In the trial the rule removed 1,912 stacks: 924 on channel rails at the 12 edges above and 988 of the macro grid on supply pins within 0.5 um inside 16 pin edges. check_power_grid still finds every shape of VDD and VSS connected. In the trial's 2_3_pdn.def no grid metal on M3 to M7 lies within 0.5 um in front of any pin of the 26 macros (before, 46 to 86 pins an edge at the 12 edges above), and check-floorplan passes on the placed design.

Trial
-----

.. list-table::
   :header-rows: 1

   * - run
     - router markers (detailed route, final)
     - pins reached by a via on the pin
     - global-route overflow
     - setup and hold at global route
     - setup and hold, final
     - cells, final
   * - final-5
     - 4, 4 (u_bank[5])
     - 36 (banks 5, 12, 22)
     - 451 tracks
     - +14.2 ps, +7.0 ps
     - +10.4 ps, +6.8 ps
     - 87,972
   * - final-6
     - 2, 2 (u_bank[5])
     - 36 (banks 5, 12, 22)
     - 581 tracks
     - +12.2 ps, +7.0 ps
     - +2.4 ps, +6.2 ps
     - 88,138
   * - route-markers-1
     - 0, 0
     - 0
     - 541 tracks
     - +1.6 ps, +7.6 ps
     - +11.1 ps, +7.2 ps
     - 87,981

Setup is the worst at SS and hold the worst at FF, at global route by the placement estimate and finally by the router's extraction. Cells exclude taps, fill and macros.

The router reached 0 violations in its first start (the last one, an M6 spacing elsewhere, went in the ninth pass), and the check_drc of detailed route, ECO and final stage found none, at bank 5 or anywhere else. Every macro pin is now reached along M4 from outside, and no signal M4 reaches further past a pin than a via's enclosure. Setup at global route came out 10.6 ps below final-6's but positive. Placement and tree differ from final-6's in detail (the tree ended at -35.5 ps setup and +6.8 ps hold before repair, against -32.0 and +5.5 ps), and the difference was not traced.

The drop was compared on final-6's placement, once with its grid and once with the same stacks removed, by the vectorless analysis at the typical corner (input activity 0.5, 239 mW, five feed points 3 um apart on each strap under a bump). The worst VDD drop stayed at 40.7 mV and its mean rose from 7.71 to 7.79 mV. The worst VSS drop rose from 34.6 to 35.6 mV and moved to the south pin channel between banks 22 and 23 (x = 282.0, y = 75.6 um), whose two edges both lost their stacks, and its mean rose from 6.95 to 7.04 mV. Sign-off's analysis of final-5 on the virus gave 11.1 mV against the limit of 16.8 mV (signoff-4), so a rise of this order keeps well within the limit, but sign-off's drop was not run on the new grid.

Not done
--------

- Sign-off's routing, drc and ir checks were not run on the trial layout, and no GDS was written. The markers here are the router's own (check_drc after each stage).
- The trial used the 80-entry netlist and today's outline. The rule reads the macro pins from the placed instances and holds for the new outline too, but which edges lose stacks will change with it.
- In the trial's detailed route only, the router reported that it had led the wires of one net into their ports or block pins. That net was not traced. No signal M4 runs into a macro past a pin.
- The lower setup figure at global route was not traced. The final setup is +11.1 ps.
- The design plan's grid table does not yet list the stacks removed beside macro pins.
