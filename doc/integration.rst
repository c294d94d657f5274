Integration notes
=================

`pag` is delivered as one hard block: a flat ASAP7 layout with 26 SRAM macros, a power grid on M8 and M9 that takes its supply from the chip's bumps directly above it, and a 40 x 40 um keep-out in its south-east corner for the chip's process and thermal monitor. Streams enter on the west edge, the four channel ports leave on the east edge, and the clocks, resets, TAP and scan ports sit on the north edge. The south edge has no pins.

These notes are for placing the block in the chip. They describe the current design at commit f6f7439 (layout final-14), which is not a release. Its RTL is the fifth freeze (commit 352a993), which the flow at commit f6f7439 laid out as final-14, with the feet of the south bank channels kept to their own logic in global placement. That layout was signed off on the power virus in run signoff-14 and on the sustained workload in run signoff-14w, and its hand-off views were written in run views-14. Release 1.1 (commit d1059e3, layout final-9) remains the last release. The figures below name the run they come from. Every view, table and picture here is made by script from the final database and from sign-off's results. Sign-off passes all 29 checks that apply to the block, the lock check among them (signoff-14). The frozen, antenna, levels and faults checks do not apply, and neither does the record check, since the run wrote the record instead of comparing with it. The workload run passes its power and drop checks. One requirement that sign-off does not check is still open, and it is listed at the end, with what changed from release 1.1.

Views
-----

``make views`` writes the views from the final routed database into ``build/views`` (``VIEWS_BUILD`` sets the folder, ``VIEWS_FROM`` the folder of the final database, by default the flow's). Each view is made by the place-and-route tool in a session of its own, one session at a time and on four threads, and the target passes only when every view has been read back by the open tools. On final-14 the whole target took 580 s beside a sign-off run (views-14).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - file
     - view
     - how it is made
   * - ``pag.gds``
     - layout, merged
     - the flow's own GDS: the final DEF with the kit's standard-cell layouts merged in by KLayout
   * - ``pag.lef``
     - abstract
     - write_abstract_lef with every layer in use blocked, then edited to open the keep-out on M1 to M7 and to keep routing layers only
   * - ``pag_slow.lib``, ``pag_typical.lib``, ``pag_fast.lib``
     - timing models (library ``pag_CORNER``, cell ``pag``)
     - write_timing_model in func, one corner a session, on the corner's own extraction, from ``pag_func_model.sdc``
   * - ``pag.v``, ``pag_pwr.v``
     - netlist, and netlist with supply connections
     - write_verilog, fillers left out as in the final stage. ``pag_pwr.v`` adds the ports VDD and VSS and every cell's supply pins
   * - ``pag_slow.spef``, ``pag_typical.spef``, ``pag_fast.spef``
     - parasitics
     - the router's own extraction with the kit's rules file, once a corner
   * - ``pag_func.sdc``, ``pag_shift.sdc``, ``pag_mbist.sdc``
     - constraints of each mode
     - write_sdc after reading the mode's constraints on the extracted layout at the slow corner
   * - ``pag_func_model.sdc``
     - constraints of the timing models
     - ``pag_func.sdc`` without its set_driving_cell lines

A few things about the views are worth knowing before they are used.

- The grid stage makes a port of every bump (``VDD_bump_0`` and so on). The views are written with one pin a net, so the abstract, the power netlist and the timing models have a VDD and a VSS pin with a port for every bump. The GDS is the flow's own and still labels each pad by its bump name.
- The SRAMs are the kit's abstract macros (``fakeram_256x128`` and ``fakeram7_128x64``). They are empty cells in the GDS, which the chip must fill with the memories' layouts before it is streamed out. Their timing has a typical view only, used at every corner with a 10% derate, so every timing figure that involves them is an estimate.
- The kit's extraction rules hold one process model, so the three SPEF files carry the same wires and only the cell libraries differ between corners. Sign-off extracts the layout again with OpenRCX. On the same netlist and constraints, OpenSTA reads +11.2 ps of setup slack at the slow corner on our SPEF (views-14) and the router's timer +6.2 ps (final-14). Sign-off's slack check finds +20.3 ps on its own extraction (signoff-14).
- The timing models come from constraints without port drivers, because the model writer would otherwise count a driving cell into every arc. They are written with the constraints' derates loaded (5% early and late, 10% on the SRAMs). A comparison at the fast corner against a model written without them showed the derates in the input setup and hold checks and in the minimum period, while the clock-tree and clock-to-output arcs came out the same, so a chip that derates the block's arcs again counts the derate twice at its inputs. test_mode and scan_en are held at 0 in func and have no checks in the models. The crossing exceptions between tck and clk lie inside the block, and the writer warns that it leaves them out.
- The written constraints source nothing. The port budgets count from the register nearest the mean clock arrival, which the project's constraints find through sign-off's procedures at read time. The written file names that register directly (``-reference_pin``), as found at the slow corner. The port drivers are written without a library name, so each file holds at every corner.

The read-back on final-14 (views-14) gave the following (``readback.txt`` in the views folder holds the lines):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - view
     - read by
     - result
   * - ``pag.lef``
     - OpenROAD
     - 344.196 x 231.120 um, class BLOCK, 832 signal pins each on one edge (328 west, 396 east, 108 north) and on M4 (427), M6 (297) or M5 (108), VDD and VSS with 17 ports each on M9. Open on M1 to M7 over the keep-out only, blocked over the whole die on M8 and M9
   * - ``pag_*.lib``
     - OpenROAD
     - each the same 832 pins as the abstract, with clock-tree arcs of clk from 222.3 to 307.0 ps at the slow corner (table below)
   * - ``pag_pwr.v``
     - OpenROAD, with the kit's LEF
     - 95,563 instances (83,994 standard cells, 11,543 taps and the 26 macros) and 834 ports linked, and all 191,126 supply pins on VDD or VSS
   * - ``pag.gds``
     - KLayout
     - top cell ``pag`` of the abstract's size, 412 cells drawn and the two SRAM masters empty, 866 pin labels (the 832 signal pins and 34 bump pads)
   * - ``pag.v``, ``pag_*.spef``, ``pag_*.sdc``
     - OpenSTA
     - linked and annotated at each corner under each mode's constraints, with no warning but the kit's own. Worst setup +11.2, +96.4 and +124.6 ps and hold +19.7, +10.6 and +6.2 ps in func at the slow, typical and fast corners. BIST reads the same, and shift at least +5,213.1 ps of setup and +8.4 ps of hold

Outline, origin and orientation
-------------------------------

The block's origin is the lower-left corner of its die, and the abstract's ``FOREIGN pag 0 0`` and the GDS share it. Place the block unrotated and unmirrored (N). Any other orientation moves the keep-out away from the chip's monitor and turns the stream and channel edges away from the logic that they face.

.. include:: integration_pins.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The macros stand in two rows of 12 along the north and south edges, with the descriptor pair in the central band (orientation FN is mirrored about the y axis):

.. include:: integration_pins.rst
   :start-after: .. begin macros
   :end-before: .. end macros

Signal pins
-----------

The tables below are generated from the final DEF by ``make pin-table`` (``scripts/pin_table.py``), which rewrites the included file, so they are never edited by hand. Each bus is one row, with its bits' range along the edge, and the abstract holds every bit's own position. The streams use M4 and M6 across the central band of the west edge, the channel ports the same layers on the east edge above the keep-out, and the clocks, resets, TAP and scan pins M5 on the north edge.

.. include:: integration_pins.rst
   :start-after: .. begin pin shapes
   :end-before: .. end pin shapes

.. include:: integration_pins.rst
   :start-after: .. begin west pins
   :end-before: .. end west pins

.. include:: integration_pins.rst
   :start-after: .. begin east pins
   :end-before: .. end east pins

.. include:: integration_pins.rst
   :start-after: .. begin north pins
   :end-before: .. end north pins

The scan pins follow chain order across the whole north edge, scan_in[i] and scan_out[i] 0.96 or 1.008 um apart and the pairs 7.056 or 7.104 um apart (final-14). clk sits over the channel of the third north bank pair (x = 148.092 um, between banks 4 and 5), so that the block's tree reaches its root in the central band directly.

Power
-----

The block has no power ring. Its supply pins are the bump pads on M9, and the chip's bumps must land on them, on the 50 um grid that the block was built for:

.. include:: integration_pins.rst
   :start-after: .. begin bumps
   :end-before: .. end bumps

.. include:: integration_pins.rst
   :start-after: .. begin bump notes
   :end-before: .. end bump notes

VDD and VSS alternate along every row and column, so bumps of one net are 100 um apart along a row or column and 70.7 um apart on the diagonal. The grid position over the keep-out, a VDD bump, is withheld. Under the pads, M9 straps 1.4 um wide alternate VDD and VSS every 2.5 um across the whole block, M8 straps tie them across the rows, and stacks take both down to the M1 and M2 rails and to the macros' M4 supply pins.

Sign-off fed the grid at ideal voltage at points along the straps under each pad, so the block's drop below is counted from the bumps. The specification allows 3% a rail at 1.25 times the power-virus power. Since static drop is linear in power, the block was signed off against 2.4% at the virus power itself (16.8 mV of the typical corner's 0.7 V), and the design plan (Drop estimate) gives the block that whole allowance. The measured worst drop on the virus, 1.07% on VDD and 1.11% on VSS (signoff-14), becomes 1.34% (9.4 mV) and 1.38% (9.7 mV) at 1.25 times the power. The chip's own drop, from its supply to these bumps, adds to that and must stay within the remaining 1.6 points on each rail (11.6 mV on VDD and 11.3 mV on VSS) at 1.25 times the virus power. On average each bump carries 6.4 mA on the virus (75.6 mW at 0.7 V over 17 bumps a net, signoff-14).

The drop figures are estimates, since they rest on the abstract SRAM models. Of the 50.5 mW of macro power that the analysis counts on the virus (50.2 mW on the workload), 39.4 mW is the specification's figure for one access a cycle (24 x 1.6 mW and 2 x 0.5 mW), which sign-off adds whether or not a macro is accessed, and the other 11.1 mW (10.8 mW) is the SRAM models' own Liberty power. The macros draw most of the block's power, so the drop moves with their models.

Power and drop on both workloads
--------------------------------

Power is taken over each run's steady window, the virus's 20,000 saturated cycles and the part of the sustained workload in which all four channels stream (design plan, Power measurement).

.. list-table::
   :header-rows: 1

   * - power (mW)
     - power virus (signoff-14)
     - sustained workload (signoff-14w)
   * - clock-tree buffers and clock gates
     - 3.96
     - 3.97
   * - registers
     - 7.96
     - 6.20
   * - logic
     - 6.05
     - 4.89
   * - hold and repair buffers
     - 7.10
     - 4.34
   * - standard cells together
     - 25.07
     - 19.39
   * - macros
     - 50.50
     - 50.21
   * - total
     - 75.57
     - 69.60
   * - internal, switching and leakage
     - 18.66, 14.04 and 3.48
     - 16.59, 10.13 and 3.48

The last row splits the power of every instance by kind. It adds up to the total less the 39.4 mW that the analysis adds for the SRAMs' accesses on top of their models' own power. The rows by class come from scripts/power_breakdown.py on the instance tables of signoff-14 and signoff-14w.

The standard cells draw 1.293 times as much under the virus as under the sustained workload (signoff-14 against signoff-14w), where the specification asks for at least 1.3. Both runs clock the same registers at the block's throughput limit, and the clock tree, the clock gates and leakage draw about 4.1 mW in each. To reach 1.3 the virus would need about 0.13 mW more standard-cell power, or the power that both runs share about 0.44 mW less. Final-12 of the fourth freeze reached 1.297. Final-14's shorter wires cut both runs, the workload's standard cells from 20.93 to 19.39 mW and the virus's extra data toggling from 6.22 to 5.68 mW, so its ratio is lower.

.. list-table::
   :header-rows: 1

   * - rail
     - workload
     - worst drop
     - where
     - worst within 20 um of the keep-out
   * - VDD
     - power virus (signoff-14)
     - 7.49 mV, 1.07%
     - a leaf buffer of the clock tree's ungated trunk in a south bank channel (81.5, 62.9 um)
     - 3.22 mV
   * - VSS
     - power virus (signoff-14)
     - 7.75 mV, 1.11%
     - another such leaf buffer in the westmost south channel (46.8, 40.0 um)
     - 2.50 mV
   * - VDD
     - sustained workload (signoff-14w)
     - 7.05 mV, 1.01%
     - the same trunk leaf buffer as on the virus (81.5, 62.9 um)
     - 3.21 mV
   * - VSS
     - sustained workload (signoff-14w)
     - 7.50 mV, 1.07%
     - the same trunk leaf buffer as on the virus (46.8, 40.0 um)
     - 2.40 mV

The worst drop on both rails lies at leaf buffers of the ungated clock trunk in the south bank channels, which switch in every cycle on both workloads. Because each SRAM is clocked only when it is accessed, the macros draw less than the cells around them. The pictures show each rail's drop over the block, every map square at its worst point, each macro at its own node, with the bump pads of the rail's net, the keep-out and the worst point marked. The scale ends at the 2.4% limit. They are drawn by ``make drop-maps`` (``scripts/drop_map.py``) from sign-off's voltage files, with the runs named on the command line. Each map names the first instance that it finds at the worst point, which can be a filler cell beside the cells that draw the current.

.. image:: drop_virus.png
   :width: 100%

.. image:: drop_workload.png
   :width: 100%

Keep-out
--------

.. include:: integration_pins.rst
   :start-after: .. begin keep-out
   :end-before: .. end keep-out

The keep-out is the square of 40 um in the die's south-east corner. The block leaves it free of cells, rows, taps, signal wires and bumps, and the abstract leaves M1 to M7 open over it, so the monitor can be placed there and wired on those layers from the chip's side. The block's own wires over it are only the straps of its grid, as the table shows: M8 straps of VDD and VSS run across it to the core's east edge, the M9 straps run down to the core's south edge, and V8 cuts tie them where they cross. The abstract therefore blocks M8 and M9 over the keep-out as over the rest of the block. If the monitor takes its supply from these straps, its current comes on top of the block's, which the drop analysis above did not include.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - registers
   * - clk
     - clk
     - 0.709 ns in func and mbist, 10 ns in shift
     - 18,729 clock pins, the macros' among them
   * - tck
     - tck
     - 20 ns in func and mbist, 10 ns in shift
     - 138, the test data register and its synchronizers

The two clocks are asynchronous, and the only crossings are the BIST handshake inside the block. In scan shift both ports carry the 100 MHz shift clock. The chip's tree must balance its registers that talk to the block against the block's own tree, since the port budgets count from the mean arrival at the block's registers. The timing models give that tree as clock-tree arcs, and the project's clock report gives its latest arrival and skew:

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - tck insertion
     - tck skew
     - model, clk min and max tree
     - model, tck min and max tree
   * - slow
     - 295.0 ps
     - 41.6 ps
     - 117.6 ps
     - 1.9 ps
     - 222.3 to 254.2, 275.2 to 307.0 ps
     - 80.8 to 109.3, 87.2 to 115.7 ps
   * - typical
     - 226.1 ps
     - 31.8 ps
     - 85.2 ps
     - 2.7 ps
     - 170.2 to 193.1, 211.8 to 234.6 ps
     - 61.4 to 81.9, 66.4 to 87.4 ps
   * - fast
     - 191.6 ps
     - 30.6 ps
     - 68.7 ps
     - 3.9 ps
     - 140.9 to 158.8, 179.9 to 197.7 ps
     - 50.5 to 66.2, 55.7 to 72.3 ps

The clock report (``scripts/clock_report.tcl``, the project's own check, on final-14) times the latest arrival at any register or macro clock pin with the 5% derate, and the skew between the midpoints of each pin's early and late arrival. The models' arcs (views-14) are without derates, and each spans the model table's input slews at the clock pin. Sign-off's clocks check gives a latency of 256.7 ps and a skew of 40.6 ps at the slow corner, and 17.5 ps between the registers on port paths (signoff-14). The largest skew at the slow corner is between a register of the read crossbar and one of the host intake, since the tree is built to a 40 ps skew target to keep its power down (design plan, Clock tree size). Every SRAM is clocked through a gate of its own beside its pin, aimed 10 ps ahead of its write-data registers. The report gives the same figures in func, shift and BIST at every corner. In shift, test_mode and scan_en hold all 191 clock gates open. Under that case analysis the timer drops the gate arc that passes the rising edge, so it would see no register behind a gate, and the report therefore lifts the case analysis on both ports for its own session. It measures all 18,731 clk pins in shift as in func (final-14).

Resets
------

Both resets are active low and asynchronous at the pins. Each is sampled by a two-flop synchronizer on its own clock, for assertion and release, and the block's registers reset synchronously from it, so every ready, every valid and every clock-gate enable is held while the logic behind it is in reset. The synchronizer adds two or three clk cycles in both directions, and every stream may transfer in the first cycle after the internal reset releases.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - rst_n alone
     - 8 clk cycles, with clk running
     - clears all core state: tracker empty, slots free, queues empty, configuration back to its reset value. Staged plane-pages are lost without a report. A BIST run is cut, and a core leaving reset with the request still high acknowledges with aborted set and does not run. An acknowledge that is already high stays high through the reset, together with its result, until the request falls, so the test data register loads the outcome of its own start.
   * - trst_n alone
     - 4 tck cycles, with tck running
     - clears the test data register, its control, done and request. A run in progress stops once the request's fall reaches the core, and a new start is taken once the core's acknowledge has fallen.
   * - both
     - both lengths
     - both domains start clean and no BIST run starts.

At power-up, hold both low while clk runs for at least 8 cycles and tck for at least 4, release trst_n, and release rst_n no earlier than trst_n. The tck domain's request flop holds any value until trst_n has been clocked, and a core released earlier could take that value as a BIST request. Neither reset has an input delay. Each path from the pin to its synchronizer is bounded to one core period (709 ps in func), and no hold check applies.

Port budgets
------------

The block was signed off with these budgets (the constraints' port files, and the specification's limits in the sign-off configuration). Every delay counts from the mean clock arrival at the block's registers, which the written constraints name as a reference register, and every input is driven by a BUFx4_ASAP7_75t_R.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - ports
     - clock
     - outside, func and mbist
     - outside, shift
     - load
   * - west: ``hw_*``, ``rb_*``, ``st_*``
     - clk
     - 320 ps in and out
     - 4 ns
     - 4 fF
   * - east: ``ch0_*`` to ``ch3_*``
     - clk
     - 390 ps in and out
     - 4 ns
     - 8 fF
   * - ``tap_*``, scan_in[47], scan_out[47]
     - tck
     - 8 ns (40% of 20 ns)
     - 4 ns
     - 4 fF
   * - scan_in[0] to [46], scan_out[0] to [46], scan_en, test_mode
     - clk
     - 283.6 ps (40% of the period)
     - 4 ns
     - 4 fF
   * - rst_n, trst_n
     - none
     - 709 ps to the synchronizer
     - 10 ns
     - 

Every minimum delay is 0. At each edge the chip must therefore meet the following, with its registers clocked at the block's mean arrival:

- An input must arrive at the pin no later than the outside budget after that clock edge (320 ps on the west edge, 390 ps on the east edge), and not before the edge itself, which the chip's hold must cover.
- An output leaves the block within the period less the budget. The chip's path from the pin to its register, setup included, may take at most the budget (320 or 390 ps), and must on its own meet the hold of the chip's register.
- The inner share is about 320 ps a west port and 250 ps an east port (the design plan, Port budgets), which is why every port has a register within a few cells of its pin.

In func, scan_en and test_mode are held at 0 and in mbist hw_valid and rb_valid as well, so the chip must hold both streams idle while BIST runs.

Memory BIST
-----------

The BIST of all 26 macros is controlled through a 64-bit test data register on tck. The chip's TAP controller owns the instruction register. It decodes an instruction of its own choice for this register and holds tap_sel high while that instruction is current, drives tap_capture_dr, tap_shift_dr and tap_update_dr high in the Capture-DR, Shift-DR and Update-DR states, passes TDI to tap_tdi, and takes tap_tdo into its TDO multiplexer while tap_sel is high. The block acts on the rising edge of tck, and bit 0 is next to tap_tdo.

.. list-table::
   :header-rows: 1

   * - state, with tap_sel high
     - action on the rising edge of tck
   * - Capture-DR
     - the register loads the result word
   * - Shift-DR
     - the register shifts one place toward bit 0, tap_tdi enters bit 63, tap_tdo shows bit 0
   * - Update-DR
     - the control word is taken, if start is set and no run is active

.. list-table::
   :header-rows: 1

   * - control word bits
     - field
   * - [0]
     - start
   * - [24:1]
     - mask of banks 0 to 23 (bit 1 + k for bank k)
   * - [26:25]
     - mask of the descriptor macros, low and high
   * - [63:27]
     - ignored

.. list-table::
   :header-rows: 1

   * - result word bits
     - field
   * - [0]
     - done, set when any start ends, also a refused or aborted one, and held until the next start. Once active is low, a refused start reads 0x3 and a start cut by a core reset reads 0x5
   * - [1]
     - refused: the block was not idle
   * - [2]
     - aborted: a core reset cut the run
   * - [3]
     - active: a run is requested or its acknowledge has not yet fallen
   * - [4]
     - fail, any macro
   * - [30:5]
     - fail per macro, bit 5 + k for macro k (banks 0 to 23, descriptors low 24 and high 25)
   * - [38:31]
     - address of the first failing word
   * - [43:39]
     - index of the first failing macro
   * - [63:44]
     - 0

A full run of all 26 macros, as an example:

1. Bring both resets out as above and keep the block idle: no plane-page in flight, hw_valid and rb_valid low. A start on a busy block is answered with refused.
2. Load the instruction that selects the register, so that tap_sel goes high.
3. Start. Go through Capture-DR, then shift 64 bits in Shift-DR, bit 0 first: 0x0000_0000_07FF_FFFF (start and all 26 mask bits). Update-DR takes the control word, and the request crosses to clk.
4. Wait. A full run takes about 16,700 core cycles, 11.8 us at 1.41 GHz or about 600 tck cycles at 50 MHz.
5. Poll. Go through Capture-DR and shift 64 bits out while shifting zeros in, so that the Update-DR that follows starts nothing. Bit 3 (active) is set while the run goes on, and bit 0 (done) once it has ended. Polling never disturbs a run.
6. Read out. The last capture holds the result. A clean run reads 0x0000_0000_0000_0001 (done only). A run whose first failure is word 77 of bank 5 reads done, fail (bit 4) and bank 5's bit (bit 10), with 77 in [38:31] and 5 in [43:39]: 0x0000_02A6_8000_0411.

The TAP inputs have 40% of the tck period outside the block (8 ns at 20 ns), and tap_tdo is timed against the same budget from the rising edge. The BIST runs the banks four at a time and then both descriptor macros, which keeps its power below the power virus.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - ports
   * - 0 to 46
     - clk
     - 397 or 398
     - scan_in[i] to scan_out[i]
   * - 47
     - tck
     - 136
     - scan_in[47] to scan_out[47]

The chains hold 18,839 flops (final-14), every flop but the two stages of each reset synchronizer. They are stitched by location after the first global placement, so their order follows the layout and changes with every rebuild. The tester takes it from the final netlist. Each flop passes its QN to the next one's SI, since the kit's scan flops have no Q output, so the patterns take their polarity from the netlist as well. The project's scan-shift simulation of the final netlist passes all 48 chains with 462 shifts of a random pattern (final-14).

For shift, the chip drives scan_en and test_mode high and runs both clk and tck at 100 MHz. Every clock gate's test enable is test_mode or scan_en, so the gated registers shift too. For capture scan_en goes low, and test_mode can stay high to hold the clock gates open. Both come from the chip's test controller, test_mode held for the whole test and scan_en switched between shift and capture. Only shift is a constrained mode, at 10 ns with 4 ns outside each scan port. Capture, and scan_en's change between shift and capture, are not timed. In func and BIST both must be 0, and the scan outputs carry no meaning.

Open items
----------

The router left no marker on final-14, and no pin of the test nets is over the 320 ps slew limit (worst 270.9 ps at the slow corner in the finishing stage, at ``rebuffer965/A``). Sign-off's electrical check passes all 19 of its items, with 261.8 ps at ``rebuffer965/A`` as its worst slew, and its routing check passes all 6. Its slack check passes all 54 items, with +20.3 ps of setup slack at the slow corner and +6.1 ps of hold slack at the fast corner as the worst (signoff-14). One miss is left:

- The power virus draws only 1.293 times the sustained workload's standard-cell power, where the specification asks for at least 1.3 (``scripts/virus_ratio.py`` on signoff-14 and signoff-14w: 25.07 against 19.39 mW). It was 1.29 in release 1.1 and 1.297 on final-12 of the fourth freeze. Sign-off does not count this requirement, so the design is not signed off against its specification.

Beyond this miss, the SRAMs are the kit's abstract macros: the GDS has no layout for them, their timing is a typical view used at every corner, and the drop figures rest on their models, so all of these are estimates.

Changes from release 1.1
------------------------

- Status reports now enter the status queue in the order they arose, and a report that waits for room keeps its place (interface specification, Status stream). In release 1.1 the sequencer took waiting unit completions from the channels in turn, and the queue took reports by a fixed priority of their sources in every cycle. Where reports arise within a few cycles of each other, or wait for room, the order that the chip sees at st_data can therefore differ from release 1.1's.
- With room in the queue, a read-back report whose fault is not in a first header now enters one cycle later than in release 1.1, so a host report that arose in the same cycle goes ahead of it.
- A core reset keeps a BIST acknowledge that is already high, with its result, until the request falls (Resets above). In release 1.1 such a reset could hand the test data register a cleared result, so a refused, aborted or failing start could read as a clean pass.
- A configuration packet no longer holds a read-back first header that was taken in or before the cycle of its last beat (interface specification, Configuration). In release 1.1 such a header, waiting in the intake behind the end of the plane-page before it or behind a report, was held, the packet was answered (and a valid setting applied) first, and the plane-page was then checked under the new setting. Now the plane-page is checked under the setting in force, and the answer comes once it has been committed or dropped, so it is busy where that plane-page opens or stages a unit.
- The stream and channel pins keep their edges, layers and bands, but the pin placer orders them within each band from the netlist, and their positions changed again. On the west edge the host-write stream takes the lower part of the band, the read-back stream the middle and the status stream the top. On the east edge channel 3's data and CRC are now the lowest and channel 1's the highest. Take every position from this layout's abstract or the tables above. On the north edge the scan pins and clk keep their places, while the resets, tck and the TAP pins, scan_en and test_mode moved along the edge again.
- The clock tree is smaller: 1,396 buffers against release 1.1's 2,119, built to a 40 ps skew target, with an ICGx4 in place of the ICGx2 at each SRAM (design plan, Clock tree size). The project's own clock report gives 295.0 ps of insertion and 41.6 ps of skew on clk at the slow corner, against 329.2 and 51.7 ps in release 1.1, and 117.6 and 1.9 ps on tck, against 138.4 and 2.5 ps. The models' clock-tree arcs at the slow corner moved from 242.7 to 327.6 ps to 222.3 to 307.0 ps on clk, and from 96.2 to 124.2 ps to 80.8 to 115.7 ps on tck.
- The layout holds 83,994 standard cells without taps and fill, against 83,616 in release 1.1, with 7,754 hold cells against 7,046 and the same 191 clock gates. The scan chains hold 18,839 flops against 18,798.
- The worst drop on the virus is 1.07% on VDD and 1.11% on VSS, against 0.87% and 0.77% in release 1.1, so the chip is left 1.6 points of the budget on each rail instead of 1.9 and 2.0. The virus draws 75.6 mW in all, against 76.7 mW, and the sustained workload's standard cells 19.39 mW, against 20.40 mW.
- The ports and their budgets are unchanged, and so is their behaviour apart from the status order, the BIST result and the configuration boundary above (interface specification).
