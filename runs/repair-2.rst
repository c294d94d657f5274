Repair of the configuration boundary (fifth RTL freeze, layout final-14)
========================================================================

A configuration packet held every read-back first header that the intake had not yet started, however early the header had been taken at the port. The packet was then answered, and a valid setting applied, before that plane-page, which was afterwards judged by the new setting. The interface specification (Configuration) puts the boundary at the packet's last beat. Run repair-2 mends the RTL, adds a directed bench, lays the design out again (final-13, stopped, then final-14) and signs it off (signoff-14 on the power virus, signoff-14w on the sustained workload).

Cause and repair
----------------

A first header waits in the intake's pin register while the plane-page before it commits or reports, and for as long as a report waits for room. The configuration hold rose once the packet's trailer had been checked and stopped every first header still in the pin register. The status unit then found the intake idle, since its idle output ignored a waiting header, and queued the answer. At an idle intake a header taken with the last beat started before the hold rose, which is why the documented same-cycle case held.

Each intake now marks the beat that sits in its pin register in the cycle in which the packet's trailer is checked (the host intake's ``cfg_valid``, wired to both intakes as ``cfg_last``). Such a beat was taken no later than the last beat, so the hold does not stop it, and the intake is not idle while it waits. The next accepted beat clears the mark. On the host stream the marked beat is the packet's own trailer, which leaves in the same cycle. The change adds one register and two terms of logic to each intake (commit 352a993).

Directed bench
--------------

``make test-config-boundary`` (tests/config_boundary_tb.sv, in CI's RTL lane) was written from the interface specification. The setting in force is 1 plane, 4 KB pages and map 0xFFFF, and L is the cycle of the packet's last beat. The bench places every beat at its planned cycle and fails as a setup error if one is taken elsewhere. It checks every status word and their order, that the answer is busy and comes after the waiting plane-page's trailer, that the plane-page leaves on its channel with the right data and CRC, and that the die map is unchanged, by sending to the left-out die afterwards.

.. list-table::
   :header-rows: 1

   * - case
     - traffic
     - fourth freeze (c870dfc)
     - fifth freeze
   * - A
     - a die-6 plane-page fails its CRC at L-1; die-15 header at L; packet for map 0x7FFF
     - fails: applied at L+6, die error for die 15 at L+9, later die-15 plane-page refused
     - passes: CRC error, busy at L+273 after the die-15 trailer at L+265, die 15 drains on channel 3
   * - A2
     - as A, failing trailer at L-2, header at L-1
     - fails: applied at L+5, die error at L+8
     - passes: busy at L+272
   * - A3
     - as A, failing trailer at L-3, header at L-2
     - passes: busy at L+271
     - passes: busy at L+271
   * - B
     - a die-6 plane-page passes at L-3; die-15 header at L-2
     - fails: busy at L+5, before the die-15 trailer at L+265
     - passes: busy at L+272 after the trailer at L+264
   * - C
     - status ready low, eight host and one read-back format error fill the queue; die-2 header at X waits behind the read-back report; packet for map 0xFFFB with its last beat at X+499; ready high at X+1001
     - fails: applied, then die errors for die 2
     - passes: the nine format errors, busy at L+774 after the die-2 trailer, die 2 drains on channel 0

Sign-off's bench, coverage and mutants on the fifth freeze (build/signoff/function, -j 6): bench 16 of 16, lines 99.49% (985 of 990), branches 98.51% (528 of 536), mutants 93% (28 of 30) and 80% (16 of 20). The survivors are six of the seven that the README lists; none is in the intake. The other directed benches pass on the fifth freeze.

Layout final-13, stopped
------------------------

The flow at commit 7b5ce78 laid the fifth freeze out with the settings of final-12. Its placement drew 372 cells of channel port 3 into the lowest 20 um of the south bank channels (final-12 had drawn 437 of channel port 2 there), and the read crossbar's channel selects came with them. Global routing overflowed by 1,464 tracks, the tightest gcell at 123% just west of the foot of the channel at x = 176.8 to 191.4 um, 876 of them on M6, the one horizontal layer over the banks. Setup was +0.5 ps after repair on the first global route, but -127.3 ps once hold repair's 6,490 buffers had been routed incrementally through that foot:

::

  Startpoint: u_chan[3].u_port.u_entry[1].fifo_word[47]$_DFFE_PP_
  Endpoint: u_chan[3].u_port.crc[14]$_DFFE_PP_
   189.27  491.32 v u_chan[3].u_port.u_entry[1].fifo_word[47]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
   233.64  724.96 v u_chan[3].u_port._2344_/Y (OA332x1_ASAP7_75t_SL)
          -127.25   slack (VIOLATED)

The worst path into the same register read +69 ps on placement estimates, and a full global route of the same database gave -21.4 ps as the worst setup, so the loss was in the incremental routes through the foot. The detailed router then circled six same-net markers at that foot (x = 175.6 to 176.5 um, y below 2 um) for 15 minutes, and the run was stopped.

Two trials put the channel ports in an inclusive region, the first over the central band, the second over the band and the ends of the bank rows (and again as a suggested region, with the same result). The placer and the legalizer treat any region as a fence, so the tracker and both intakes were pushed out of the band, cells moved up to 86 um in legalization, and setup was -138 and -180 ps at placement. Both were dropped.

Layout final-14
---------------

A bank's read pins take the lower 37 um of its pin edge, so the south row's read data meets at the feet of its channels. At placement the banks' output registers and the slot selects fill 25 to 31% of a foot, and the layouts whose feet overflowed or came near held 52 to 58%. Global placement now sees a partial blockage of 40% over each south channel's foot, removed before legalization (commit 4d12806). Nothing else in the flow changed.

.. list-table::
   :header-rows: 1

   * - figure
     - final-12 (fourth freeze)
     - final-13 (stopped)
     - final-14
   * - channel-port cell area in the south feet at placement
     - 235 um2
     - 213 um2
     - none
   * - setup after placement
     - +2.5 ps
     - -13.9 ps
     - +17.3 ps
   * - global route overflow (tightest gcell)
     - 993 tracks (110%)
     - 1,464 tracks (123%)
     - 552 tracks (104%)
   * - setup and hold at global route
     - +12.6 and +5.5 ps
     - -127.3 and +7.4 ps
     - +10.2 and +6.2 ps
   * - router: setup (SS), hold (FF), markers
     - +18.8, +7.4 ps, 0
     - not reached
     - +6.2, +6.2 ps, 0
   * - cells without taps and fill
     - 86,303 (8,912 hold cells, 1,416 tree buffers)
     - not reached
     - 83,994 (7,754 hold cells, 1,396 tree buffers)

Sign-off
--------

Sign-off ran on final-14 in a clean checkout of commit f6f7439 beside the locked files (signoff-14, -j 10, 108 min beside CI and the hand-off views), with the power and drop run on the sustained workload beside it (signoff-14w)::

   SIGNOFF PASS pag-virus: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup_slack_ns=0.020272 hold_slack_ns=0.006105 power_mw=75.573
   clocks port_skew/func/SS/clk 0.017461 ns (at most 0.03545); slew/func/TT 29.94 ps (at most 60)
   ir drop/VDD 1.0694 %, drop/VSS 1.1076 % (at most 2.4)
   pag-workload: power 69.6 mW; ir drop/VDD 1.0074 %, drop/VSS 1.0709 %

The project's own checks pass but the virus ratio: the clock report in every mode and corner (295.0 ps of insertion and 41.6 ps of skew at the slow corner), the SLVT share (7.9%), the four-state reset and the scan shift through all 48 chains, and each check's test fails on its bad input (runs/excerpts/signoff-14-own.txt). make views wrote and read back every view in 580 s (views-14), and CI rebuilt final-14 byte for byte from a fresh clone in 48.4 min beside the sign-off (ci-route-11).

.. list-table::
   :header-rows: 1

   * - figure
     - final-12 (signoff-12, 12w)
     - final-14 (signoff-14, 14w)
   * - setup (SS) and hold (FF) slack
     - +18.3, +6.9 ps
     - +20.3, +6.1 ps
   * - clock latency, skew, port skew (SS)
     - 269.5, 51.4, 16.0 ps
     - 256.7, 40.6, 17.5 ps
   * - own clock report at SS: insertion, skew
     - 313.8, 52.6 ps
     - 295.0, 41.6 ps
   * - virus: total power, worst drop
     - 77.62 mW, 1.06% (VSS)
     - 75.57 mW, 1.11% (VSS)
   * - workload: total power, worst drop
     - 71.13 mW, 1.02% (VSS)
     - 69.60 mW, 1.07% (VSS)
   * - standard cells, virus and workload
     - 27.147, 20.932 mW
     - 25.073, 19.389 mW
   * - virus ratio
     - 1.297
     - 1.293
   * - workload cells below release 1.0's 24.98 mW
     - 16.2%
     - 22.4%

The virus ratio fell below the 1.297 of final-12, which this work was to keep. scripts/power_breakdown.py on the two pairs of instance tables shows why. The power that both runs share fell by 0.23 mW (clock-tree buffers and clock gates, 4.20 to 3.97 mW on the workload), while final-14's wires, 939 mm in all against final-12's 964 mm by sign-off's count, cut what the virus adds by its data toggling by 0.54 mW, from 6.22 to 5.68 mW (repair buffers 2.89 to 2.53, registers 1.86 to 1.76, logic 1.23 to 1.17 mW). Keeping 1.297 would need about 0.25 mW less of the shared power, and 1.3 about 0.44 mW. No further attempt was made on the ratio here, and its pending row names final-14 and these runs.

Clock gates, a lead for the ratio
---------------------------------

The clock-tree stage ends with 117 of the 165 register-group clock gates at ICGx8DC and 29 at ICGx6p67DC, where synthesis gave ICGx1. Swapping all 165 to ICGx3_ASAP7_75t_SL on final-14's routed database, with nothing else changed, moved scripts/tree_power.tcl's estimate under signoff-14's activity as follows (the estimate reads the ratio about 0.002 below sign-off on final-14):

.. list-table::
   :header-rows: 1

   * - database
     - cells, virus (mW)
     - cells, workload (mW)
     - core clock tree, workload (mW)
     - ratio
   * - final-14
     - 25.389
     - 19.661
     - 3.360
     - 1.291
   * - final-14 with the gates at ICGx3
     - 24.733
     - 19.007
     - 2.974
     - 1.301

A trial of the flow (final-15, not committed) set the gates to ICGx3 before the tree was built and marked them dont-touch before setup repair. It routed with +6.6 ps of setup and +6.4 ps of hold and no marker, but it still ended with 111 ICGx8DC gates, already in the clock-tree stage's database. Either the tree builder or the tree-repair step that evens the tree after the SRAM clock pins are hung sized them up again, both before the dont-touch was set; which of them was not checked. Its sign-off was stopped within a minute, and the change was not kept. A next attempt must hold the gates' size through both, and its timing, skew and hold are not known.

Hold cells
----------

make hold-census on final-14 (run hold-census-2, after the sign-off) charges the 7,649 cells that hold repair named, of the layout's 7,754 delay cells, to the pins they serve: 4,487 on the SRAMs' write-data inputs (median slack without them -16.7 ps), 2,211 on scan inputs, 434 on register data inputs (419 behind input ports) and 517 on the SRAMs' address, write-enable and chip-enable inputs and on logic. 7,134 of them are bound at the fast corner alike in func, shift and BIST. final-12's 8,912 were not counted this way, so the two layouts are not compared by pin.

Not run or not checked
----------------------

- The directed bench was written from the interface specification and run on both freezes; the protocol models were not run again, since the repair changes no rule of the protocol.
- The layout of final-13 was stopped in detailed routing and never signed off. The two region trials stopped at placement and were not kept.
- The ratio figure that this work was asked to keep, 1.297, is not kept (above). The clock-gate lead was estimated only, not signed off.
