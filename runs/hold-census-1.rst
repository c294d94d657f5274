Where final-7's hold cells sit
==============================

Layout final-7 (release 1.0) has 8,157 hold-repair cells, against about 4,150 in the layout of test-nets-1 and the 5,500 that the plan allowed. Run hold-census-1 finds where they sit and why. It reads final-7's netlist with the router's extraction in four timer sessions (func, shift and mbist at FF, func at SS), traces each hold cell forward to the pins that its chain feeds and back to the chain's driver, and reads the worst hold path to every such pin with the clock network expanded. The commands are ``make hold-census`` (scripts/hold_census.tcl, one session a mode and corner, and scripts/hold_census.py, which merges them). The slack without the cells is the slack less the cells' own delay on the path, so it is an estimate: taking a cell out also changes loads and slews by a few ps.

The 8,157 cells form 5,664 chains that end on 5,685 pins. 7,381 cells bind equally in func, shift and mbist at FF, 774 in func and mbist (shift is up to 2.7 ps better there), and 2 at SS. No cell is needed by shift or mbist alone.

.. list-table:: Hold cells by endpoint (hold-census-1, final-7)
   :header-rows: 1

   * - endpoint
     - pins
     - cells
     - median slack without the cells (ps)
   * - SRAM wd_in
     - 3,161
     - 4,801
     - -26.9
   * - SRAM addr_in, ce_in, we_in
     - 211
     - 266
     - -10.3 to -11.9
   * - flop scan input (SI)
     - 1,913
     - 2,267
     - +8.0
   * - flop data input (D)
     - 299
     - 707
     - +1.7
   * - logic inputs (mostly port buffers)
     - 83
     - 116
     - -6.0

Causes
------

SRAM inputs (5,067 cells). The SRAM views ask for a flat 50 ps of hold at every corner, and a write-data pin's own path is 46.5 ps (median, FF). On top of that, the clock-tree stage aimed each SRAM's clock buffer at the mean arrival of all registers, while the write-data registers that launch into the pins sit behind their bank's clock gate and arrive earlier. At FF the median launch is at 171.1 ps and the capture at the SRAM at 199.9 ps, 28.8 ps later (17.2 ps after the reconvergence credit). Clocking every SRAM N ps earlier would free 253 of these cells at 10 ps, 1,170 at 20 ps, 3,167 at 30 ps and 4,936 at 40 ps.

Scan inputs (2,267 cells). Chain neighbours never share a leaf buffer, and for 568 pins their last common clock point is the root buffer, because the chains are stitched by location after global placement. Capture is 27.6 ps after launch (median, 15.7 ps after the credit). Yet 1,967 of the 2,203 cells between flops stand on pins that pass without them on the routed design (1,492 by 5 ps or more): they were placed by the clock-tree stage's hold repair on the placement's estimates, whose skew at SS read 63.6 ps against 29.6 ps on the final extraction (runs/final-7.rst), and no stage takes a hold cell out again.

Input ports (776 cells, 698 of them behind hw_data and rb_data). The constraints put the earliest input change at 0 ps after the mean clock arrival, which assumes a driving flop without clock-to-output delay, while the pin registers are clocked later than the mean. With 10 ps more minimum input delay, 703 of these cells would go.

Fixes taken into the next layout
--------------------------------

- Each SRAM's clock is aimed 10 ps ahead of the mean arrival at the registers that drive its inputs (flow/cts.tcl, SRAM_CLOCK_LEAD), in place of the mean of all registers. Its new clock gate (third RTL freeze) stands beside its clock pin.
- Hold is repaired first on the global routes, not on the placement's estimates at the clock-tree stage.
Not changed: the chains are still stitched by location. Stitching them by clock branch needs the tree before the chains, which the flow builds the other way round. The minimum input delay stays 0: with 20 ps, the driving flop's clock-to-output, sign-off's constraint check failed (it wants every minimum input delay at most 0, CI run ci-route-4), so the cells behind the input ports stay.

Not checked
-----------

The counts of freed cells do not re-time setup, which moves the other way by the same amount on the SRAM inputs and at the ports. The paths out of the SRAMs (rd_out) were not timed. TT, and shift and mbist at SS, were not run. Which stage inserted each cell was not traced.
