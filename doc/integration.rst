Integration notes
=================

`pag` is delivered as one hard block: a flat ASAP7 layout with 26 SRAM macros, a power grid on M8 and M9 that takes its supply from the chip's bumps directly above it, and a 40 x 40 um keep-out in its south-east corner for the chip's process and thermal monitor. Streams enter on the west edge, the four channel ports leave on the east edge, and the clocks, resets, TAP and scan ports sit on the north edge. The south edge has no pins.

These notes are for placing the block in the chip. Layout figures are from run final-5 (the final routed layout of the second layout pass), sign-off figures from its whole sign-off run signoff-4 on the power virus and the power variant signoff-4w on the sustained workload. The block is not signed off, and what is still open is listed at the end. The layout will be rebuilt with a new RTL and outline, and every view, table and picture here is made again by script from the new database.

Views
-----

``make views`` writes the views from the final routed database into ``build/views`` (``VIEWS_BUILD`` sets the folder, ``VIEWS_FROM`` the folder of the final database, by default the flow's). Each view is made by the place-and-route tool in a session of its own, one session at a time and on four threads, and the target passes only when every view has been read back by the open tools. On final-5 the whole target took about 15 minutes (891 to 932 s in three runs), of which the read-back took 11 to 12, and no session used more than 1.9 GB.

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
- The kit's extraction rules hold one process model, so the three SPEF files carry the same wires and only the cell libraries differ between corners. Sign-off extracts the layout again with OpenRCX. On the same netlist and constraints, OpenSTA reads +20.1 ps of setup slack at the slow corner on our SPEF, where sign-off's slack check found +11.7 ps on its own (signoff-4) and the router's timer reads +10.4 ps on ours.
- The timing models come from constraints without port drivers, because the model writer would otherwise count a driving cell into every arc. They are written with the constraints' derates loaded (5% early and late, 10% on the SRAMs). A comparison at the fast corner against a model written without them showed the derates in the input setup and hold checks and in the minimum period, while the clock-tree and clock-to-output arcs came out the same, so a chip that derates the block's arcs again counts the derate twice at its inputs. test_mode and scan_en are held at 0 in func and have no checks in the models. The crossing exceptions between tck and clk lie inside the block, and the writer warns that it leaves them out.
- The written constraints source nothing. The port budgets count from the register nearest the mean clock arrival, which the project's constraints find through sign-off's procedures at read time. The written file names that register directly (``-reference_pin``), as found at the slow corner. The port drivers are written without a library name, so each file holds at every corner.

The read-back on final-5 gave the following (``readback.txt`` in the views folder holds the lines):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - view
     - read by
     - result
   * - ``pag.lef``
     - OpenROAD
     - 346.194 x 233.280 um, class BLOCK, 832 signal pins each on one edge (328 west, 396 east, 108 north), VDD and VSS with 17 ports each on M9. Open on M1 to M7 over the keep-out only, blocked over the whole die on M8 and M9
   * - ``pag_*.lib``
     - OpenROAD
     - each the same 832 pins as the abstract, with clock-tree arcs of clk from 233 to 302 ps at the slow corner (table below)
   * - ``pag_pwr.v``
     - OpenROAD, with the kit's LEF
     - 100,233 instances and 834 ports linked, and all 200,466 supply pins on VDD or VSS
   * - ``pag.gds``
     - KLayout
     - top cell ``pag`` of the abstract's size, 420 cells drawn and the two SRAM masters empty, 866 pin labels (the 832 signal pins and 34 bump pads)
   * - ``pag.v``, ``pag_*.spef``, ``pag_*.sdc``
     - OpenSTA
     - linked and annotated at each corner under each mode's constraints, with no warning but the kit's own. Worst setup +20.1, +97.6 and +129.4 ps and hold +21.4, +11.8 and +6.8 ps in func at the slow, typical and fast corners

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

The scan pins follow chain order across the whole north edge, scan_in[i] and scan_out[i] 0.96 um apart and the pairs 7.12 um apart (final-5). clk sits over the channel of the third north bank pair, so that the block's tree reaches its root in the central band directly.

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

Sign-off fed the grid at ideal voltage at points along the straps under each pad, so the block's drop below is counted from the bumps. The specification allows 3% a rail at 1.25 times the power-virus power. Since static drop is linear in power, the block was signed off against 2.4% at the virus power itself (16.8 mV of the typical corner's 0.7 V), and the design plan (Drop estimate) gives the block that whole allowance. The measured worst drop on the virus, 1.59% on VDD and 1.52% on VSS (signoff-4), becomes 1.99% (13.9 mV) and 1.90% (13.3 mV) at 1.25 times the power. The chip's own drop, from its supply to these bumps, adds to that and must stay within the remaining 1.0 point on VDD (7.1 mV) and 1.1 points on VSS (7.7 mV) at 1.25 times the virus power. On average each bump carries 15.2 mA on the virus (180.6 mW at 0.7 V over 17 bumps a net).

The drop figures are estimates, since they rest on the abstract SRAM models. Of the 141.5 mW of macro power that the analysis counts, 39.4 mW is the specification's figure for one access a cycle (24 x 1.6 mW and 2 x 0.5 mW), which sign-off adds, and the other 102.1 mW is the SRAM models' own Liberty power. The macros draw most of the block's power, so the drop moves with their models.

Power and drop on both workloads
--------------------------------

.. list-table::
   :header-rows: 1

   * - power (mW)
     - power virus (signoff-4)
     - sustained workload (signoff-4w)
   * - clock tree
     - 9.5
     - 9.5
   * - registers
     - 16.0
     - 14.5
   * - combinational logic
     - 13.6
     - 10.0
   * - standard cells together
     - 39.05
     - 34.00
   * - macros
     - 141.5
     - 141.5
   * - total
     - 180.6
     - 175.5
   * - internal, switching and leakage
     - 120.7, 17.0 and 3.5
     - 119.0, 13.6 and 3.5

The last row splits the power of every instance by kind. It adds up to the total less the 39.4 mW that the analysis adds for the SRAMs' accesses on top of their models' own power.

The standard cells draw 1.15 times as much under the virus as under the sustained workload (run virus-ratio-1, from the two reports above), where the specification asks for at least 1.3. The clock tree, leakage and registers, which draw nearly the same in both runs, hold the ratio down.

.. list-table::
   :header-rows: 1

   * - rail
     - workload
     - worst drop
     - where
     - worst within 20 um of the keep-out
   * - VDD
     - power virus (signoff-4)
     - 11.12 mV, 1.59%
     - the descriptor macro ``u_desc.u_ram_hi`` (181.5, 134.2 um), and among the cells 9.65 mV at an SRAM clock buffer just north of it (189.6, 145.0 um)
     - 7.75 mV at bank 23
   * - VSS
     - power virus (signoff-4)
     - 10.65 mV, 1.52%
     - an SRAM clock buffer at the top of the channel between banks 18 and 19 (192.7, 85.3 um)
     - 5.57 mV at bank 23
   * - VDD
     - sustained workload (signoff-4w)
     - 10.97 mV, 1.57%
     - as on the virus
     - 7.62 mV at bank 23
   * - VSS
     - sustained workload (signoff-4w)
     - 10.51 mV, 1.50%
     - as on the virus
     - 5.49 mV at bank 23

The worst drop lies in the middle of the block, around the descriptor macros and the SRAM clock buffers of the central band, and not next to the keep-out. Beside the keep-out the south-east bank (bank 23) sees 7.75 mV on VDD and 5.57 mV on VSS, more on VDD because the withheld bump is a VDD bump. The pictures show each rail's drop over the block, every map square at its worst point, each macro at its own node, with the bump pads of the rail's net, the keep-out and the worst point marked. The scale ends at the 2.4% limit. They are drawn by ``make drop-maps`` (``scripts/drop_map.py``) from sign-off's voltage files, with the runs named on the command line.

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
     - 19,232 clock pins, the macros' among them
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
     - 309.1 ps
     - 35.7 ps
     - 121.1 ps
     - 1.8 ps
     - 233 to 257, 279 to 302 ps
     - 73 to 91, 78 to 96 ps
   * - typical
     - 238.0 ps
     - 25.3 ps
     - 89.3 ps
     - 1.4 ps
     - 184 to 200, 217 to 233 ps
     - 60 to 72, 64 to 76 ps
   * - fast
     - 204.1 ps
     - 23.8 ps
     - 73.4 ps
     - 1.3 ps
     - 157 to 169, 188 to 200 ps
     - 53 to 61, 56 to 65 ps

The clock report (``scripts/clock_report.tcl``, final-5) times the latest arrival at any register or macro clock pin with the 5% derate, and the skew between the midpoints of each pin's early and late arrival. The models' arcs (from ``make views`` on final-5) are without derates, and each spans the model table's input slews at the clock pin. Sign-off's clocks check gives a latency of 272.9 ps and a skew of 30.4 ps at the slow corner, and 12.2 ps between the registers on port paths (signoff-4). In shift, the timer sees only the 4,002 clk pins that are not behind a clock gate held open, with an insertion of 303.0 ps at the slow corner. The gated ones hang on the same tree as in func.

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
     - clears all core state: tracker empty, slots free, queues empty, configuration back to its reset value. Staged plane-pages are lost without a report. A BIST run is cut, and a core leaving reset with the request still high acknowledges with aborted set and does not run.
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
     - done, sticky until the next start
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
     - 408 or 409
     - scan_in[i] to scan_out[i]
   * - 47
     - tck
     - 136
     - scan_in[47] to scan_out[47]

The chains hold 19,340 flops (final-5), every flop but the two stages of each reset synchronizer. They are stitched by location after the first global placement, so their order follows the layout and changes with every rebuild. The tester takes it from the final netlist. Each flop passes its QN to the next one's SI, since the kit's scan flops have no Q output, so the patterns take their polarity from the netlist as well. The project's scan-shift simulation of the final netlist passes all 48 chains (final-5).

For shift, the chip drives scan_en and test_mode high and runs both clk and tck at 100 MHz. Every clock gate's test enable is test_mode or scan_en, so the gated registers shift too. For capture scan_en goes low, and test_mode can stay high to hold the clock gates open. Both come from the chip's test controller, test_mode held for the whole test and scan_en switched between shift and capture. Only shift is a constrained mode, at 10 ns with 4 ns outside each scan port. Capture, and scan_en's change between shift and capture, are not timed. In func and BIST both must be 0, and the scan outputs carry no meaning.

Open items
----------

These are the misses of the sign-off run on this layout, in plain words.

- The test_mode wire to the clock gates is too slow to switch. At the slow corner 73 pins, all on that tree, see a slew above the 320 ps limit, up to 523 ps at the clock gate of bank 16 (signoff-4). test_mode is constant in every mode, so no path is timed through it, but sign-off's electrical check fails. The next layout, final-6, still has 51 such pins (partial run signoff-5p).
- The router left four markers at the pin edge of bank 5 on M4, where two wires run too close to the macro's supply pins and over its obstruction (final-5). The cause is not known, and sign-off's routing check fails on them.
- The power virus draws only 1.15 times the sustained workload's standard-cell power, where 1.3 is asked for (virus-ratio-1).
- The run record that a whole sign-off run writes does not exist yet.

Beyond these misses, the SRAMs are the kit's abstract macros: the GDS has no layout for them, their timing is a typical view used at every corner, and the drop figures rest on their models, so all of these are estimates.
