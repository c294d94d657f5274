Slew on the test nets and the clock report in shift
===================================================

test_mode and scan_en reach the scan-enable pins of 19,340 flops and the test-enable (SE) pins of the 89 clock gates through buffers, inverters and logic gates, about 3,000 nets in all. Sign-off run signoff-4 found 73 pins of these nets over the 320 ps slew limit at SS on final-5 (worst 523 ps), and signoff-5p 51 on final-6. Run test-nets-1 is the flow with the changes below: the placement stage on final-5's stitched database, then the clock-tree and global-route stages on final-5's placed database (3_place of final-5), in a side build with four threads. The new slew check also ran on final-5's own stage databases. Detailed routing, the ECO and the finishing stage were not run.

Cause
-----

Case analysis holds both ports in every mode (0 in func and mbist, 1 in shift), so the layout tool's timer gives every net of both cones a slew of 0. No repair_design sees them, and the sizing for area in repair_timing treats their cells as free. The back-end stages had the delay cells (HB*) freed for all their repairs, so the clock-tree stage's setup repair turned buffers on these nets into HB1xp67. final-5 had 4,794 HB cells after the tree, 47 of them driving test nets, and 54 after global route. One of them is rebuffer1, which drives the SE pins of banks 16 to 19 and two crossbar gates. The sign-off timer does compute slews on constant nets. The dont-touch marks of commit 26d99d4 held only the buffer trees next to the ports, not the logic gates and buffers between them and the SE pins.

With the case analysis lifted, the timer shows the same nets over the limit. On final-5's final database and SPEF our check finds 73 pins over, worst 557.9 ps at u_bank[16].u_sbuf.u_cg_rdata.u_icg/SE, the same pins that sign-off lists.

Changes
-------

- The delay cells are barred in every back-end session and freed only around each repair_timing -hold (clock tree, global route, ECO rounds).
- flow/test_net_slew.tcl finds the nets from the two ports through logic, up to the inputs of registers, clock gates and macros. Its repair lifts the case analysis on the ports, marks every other net dont-touch, runs repair_design with TEST_NET_SLEW_MARGIN (20%) of slew in hand, and sets both back. It runs after the stage's own repairs at placement, clock tree and global route, and in the ECO rounds, which now also run when a test net is over its limit. The margin covers the growth from global routes to extraction, 15% on final-5.
- Its check measures every pin of these nets at the slow scenes with the case analysis lifted, against the timer's own limits, and prints one line a stage. A pin over its limit fails the stage before its database is written. The ECO and finishing stages write theirs before extraction, so the check removes them again on a failure.
- The dont-touch marks of 26d99d4 are taken out of the placement stage, since the repair replaces them.

Slew before and after
---------------------

Worst slew of the test nets at SS, with the case analysis lifted. The final-5 column is the new check on final-5's databases.

.. list-table::
   :header-rows: 1

   * - stage
     - final-5
     - test-nets-1
   * - placement
     - 222.6 ps at rebuffer1209/Y, none over
     - 222.6 ps at rebuffer1209/Y, none over
   * - clock tree
     - 168.4 ps at rebuffer877/Y, none over
     - 151.9 ps at rebuffer1070/Y, none over
   * - global route
     - 490.9 ps at u_desc.u_ram_lo.u_cg_wdata.u_icg/SE, 78 pins over
     - 182.6 ps at u_cfg.store[311]$_DFFE_PP_/SE, none over
   * - ECO, extracted
     - 557.9 ps at u_bank[16].u_sbuf.u_cg_rdata.u_icg/SE, 73 pins over
     - not run
   * - final, SPEF
     - 557.9 ps at u_bank[16].u_sbuf.u_cg_rdata.u_icg/SE, 73 pins over
     - not run

The stage lines of test-nets-1::

  test net slew place: 3071 nets, 27719 pins, worst 222.6 ps at rebuffer1209/Y, limit 320.00 ps, 0 pins over, ok
  test net slew cts: 2955 nets, 27492 pins, worst 151.9 ps at rebuffer1070/Y, limit 320.00 ps, 0 pins over, ok
  test net slew grt: 2953 nets, 27488 pins, worst 182.6 ps at u_cfg.store[311]$_DFFE_PP_/SE, limit 320.00 ps, 0 pins over, ok

In test-nets-1 no HB cell drives a test net after the tree (4,182 HB cells, all from hold repair), and the test-net repair found nothing to do at any of the three stages: with the delay cells barred, the nets kept the sizes that placement gave them and stayed under 256 ps.

The check fails on a bad input: make test-test-net-slew runs it on tests/cases/test_net_slew, a small netlist in which an HB1xp67 drives the SE pins of 48 clock gates::

  test net slew case: 4 nets, 101 pins, worst 407.5 ps at u_test_delay/Y, limit 320.00 ps, 49 pins over, FAIL
  test_net_slew: failed as it should

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - run
     - worst setup (SS)
     - setup TNS
     - worst hold (FF)
     - note
   * - clock tree
     - final-5
     - -43.5 ps
     - -2,408 ps
     - +5.5 ps
     - 4,152 hold buffers
   * - clock tree
     - test-nets-1
     - -45.6 ps
     - -3,135 ps
     - +5.5 ps
     - 4,165 hold buffers
   * - global route
     - final-5
     - +14.2 ps
     - 0
     - +7.0 ps
     - 451 tracks of overflow
   * - global route
     - test-nets-1
     - -1.0 ps
     - -1.0 ps
     - +7.3 ps
     - 558 tracks of overflow

Setup is worse at both stages. Since the test-net repair changed no cell, the loss comes from barring the delay cells in setup repair, which in final-5 had used about 600 of them outside hold repair. At global route the repair itself ended at +3.2 ps and the incremental reroute took it to -1.0 ps. The ECO rounds would run on a setup miss, but they were not run here.

A trial on the same clock-tree database (test-nets-1t, a scratch copy of the global-route script) freed the delay cells for that stage's setup repair as well. It gave +15.6 ps of setup, +7.3 ps of hold and no TNS, and the test nets stayed as they were (182.6 ps, none over, nothing for their repair to do). Freeing them for setup repair is therefore safe for the test nets now that their own repair and check follow every repair, and it recovers the setup.

Clock report in shift
---------------------

In shift the old report measured 4,002 of the 19,232 clock pins of clk and left 15,230 without an arrival. The kit's ICG cells have three CLK to GCLK arcs: a fall arc under the condition ENA + !ENA SE, a fall arc under !ENA !SE, and a plain arc, the only one with a rise. OpenSTA drops the plain arc once a conditional arc's condition holds under case analysis, and in shift test_mode and scan_en set SE of every gate to 1. A one-gate netlist in sta confirmed it: the register behind the gate has a path with SE free, and none with SE or ENA at 1. With the condition taken out of the fall arc, as in the sign-off's own copy of the SEQ libraries, the register has a path in every case. The clock report now lifts the case analysis on the cased ports of its own session when a clock gate has an input held at 1, and fails where a clock pin is still left without an arrival.

make clock-report on final-5's netlist and SPEF passes in all nine sessions. Each shift session reports "89 clock gates held open, case analysis on scan_en, test_mode lifted, 0 left".

.. list-table::
   :header-rows: 1

   * - corner
     - clk sinks
     - insertion
     - skew
   * - slow
     - 19,232
     - 309.1 ps
     - 35.7 ps
   * - typical
     - 19,232
     - 238.0 ps
     - 25.3 ps
   * - fast
     - 19,232
     - 204.1 ps
     - 23.8 ps

The figures are the same in func, shift and mbist. tck has 138 sinks, 121.1 ps of insertion and 1.8 ps of skew at SS. runs/final-5.rst still says that these pins are not measured in shift, which no longer holds.

The sign-off times these registers in shift. Its facts file for shift at SS (timing/shift/SS/sta.tsv of signoff-4) lists 19,206 clk sinks, which are our 19,232 less the 26 SRAM clock pins. For the gated register u_chan[3].u_port.id_next[15] it has::

  slack	max	setup	0	9.886526	u_chan[3].u_port.id_next[15]$_DFFE_PP_/SI	u_chan[3].u_port.id_head[28]$_DFFE_PP_/QN
  slack	min	hold	0	0.021835	u_chan[3].u_port.id_next[15]$_DFFE_PP_/SI	u_chan[3].u_port.id_head[28]$_DFFE_PP_/QN
  sink	clk	u_chan[3].u_port.id_next[15]$_DFFE_PP_/CLK	0.274037

and its hold report for shift at FF (timing/shift/FF/hold.rpt) shows the same path with both clocks through the gate::

  Startpoint: u_chan[3].u_port.id_head[28]$_DFFE_PP_
  Endpoint: u_chan[3].u_port.id_next[15]$_DFFE_PP_
       2   17.0967    0.0147    0.0162    0.1150 ^ u_chan[3].u_port.u_cg_port.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                      0.0185    0.0006    0.1664 ^ u_chan[3].u_port.id_head[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
       2   17.5552    0.0151    0.0195    0.1326 ^ u_chan[3].u_port.u_cg_port.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                      0.0191    0.0008    0.1911 ^ u_chan[3].u_port.id_next[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                          0.0071   slack (MET)

Its setup report for shift at SS (timing/shift/SS/setup.rpt) likewise passes a rising edge through u_bank[18].u_sbuf.u_cg_rdata.u_icg/GCLK to u_bank[18].u_sbuf.out_data[99]$_DFF_P_/CLK, the reference pin of the port budgets.

Open
----

- Setup at global route is 15 ps worse than in final-5 and misses by 1.0 ps, and at the clock tree 2.1 ps worse. The flow keeps the delay cells barred from setup repair. Freeing them there as in test-nets-1t, at the clock-tree stage too, needs a new clock-tree run to be judged.
- The ECO and finishing stages, with their check and the ECO's test-net repair, were not run, because they need detailed routing. The ECO's repair_design on routed nets is untried.
- The placement stage's inputs in its hash rule do not list flow/test_net_slew.tcl, so a change to that file alone does not make the placement run again.
- The routed-repair hook of the ECO stage runs with the delay cells barred, so any hold repair there adds buffers instead.
