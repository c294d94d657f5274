Design plan
===========

`pag` is the multi-plane program aggregator and SLC fold engine of a four-channel client SSD controller. Host-write sectors and SLC read-backs for folding enter on the west edge, are checked and staged in a 96 KB buffer, and leave on the east edge as whole plane-pages, one channel port for each group of four dies. The block is built in ASAP7 at 1.41 GHz (0.709 ns) at the slow corner (SS, 0.63 V, 100 C), flat, at one sign-off level. This page is the specification of its structure, clocks, floorplan and budgets. The behaviour at the ports and registers is in the interface specification.

Data flow
---------

A sector is 4 KB, 256 beats of 128 bits, framed by a header beat and a CRC trailer. One sector fills one 256x128 bank, so the buffer is six slots of four banks, and sector s of a plane-page in slot k lives in bank 4k+s. A bank holds one sector only, so intake writes and channel reads never meet on a bank.

Each stream assembles one plane-page at a time as a transaction. Its first header is looked up in the word-line tracker, it claims a slot, its sectors are written, and after the last sector's CRC it is committed to the tracker in one update. A bad CRC drops the whole plane-page. The program sequencer keeps a queue of committed plane-pages for each channel, in commit order, reads the banks word by word and feeds the channel port, whose gearbox sends four 32-bit beats for each 128-bit word and regenerates the CRC.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - intake, two copies
     - ``intake``, ``crc32_128``
     - framing, header checks, CRC-32 at 128 bits a beat, slot claim, commit; configuration packets on the host copy
   * - write crossbar
     - ``wr_xbar``
     - two 128-bit write buses to six slot write registers
   * - staging banks, 24
     - ``sbuf_bank``, ``sram_sp_256x128``
     - one bank with its pin registers, BIST mux and compare
   * - read crossbar
     - ``rd_xbar``
     - per slot a 4:1 bank select, per channel a 6:1 slot select, both registered
   * - word-line tracker
     - ``wl_tracker``
     - TRACKER_ENTRIES open units in die groups, three search-and-update ports a cycle
   * - descriptors
     - ``desc_store``, ``desc_bank``, ``sram_sp_128x64``
     - each unit's first header, 128 bits in two macros side by side
   * - slot manager
     - ``slot_mgr``
     - free slots, owner, channel cap of two, grants in turn
   * - program sequencer
     - ``prog_seq``
     - per-channel queues, read issue under credits, completions in the order they left the channels
   * - channel ports, four
     - ``chan_port``, ``crc32_32``
     - word FIFO, gearbox, CRC regeneration, identity queue, port registers
   * - configuration and status
     - ``cfg_status``
     - settings, idle check, status queue of eight in the order the reports arose, report format
   * - memory BIST
     - ``mbist_ctrl``, ``mbist_tdr``
     - march C- on all 26 macros; the test data register on tck
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``sram_sp_*``
     - the only modules that name kit cells or macros

Cell count and sizing
---------------------

We count standard cells at three points: a synthesis that keeps every unit's borders (run synth-hier-1), the flow's own synthesis, which optimises across the borders and then groups the cells by unit, and the placed design. The last two are from run place-2. Macros and the 11,532 tap and end cells of the placed design are not counted. All three are at TRACKER_ENTRIES = 64.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - borders kept (synth-hier-1)
     - flow synthesis (place-2)
     - placed (place-2)
   * - intake
     - 2
     - 4,983
     - 3,877
     - 3,769
   * - write crossbar
     - 1
     - 5,017
     - 1,735
     - 1,732
   * - staging banks
     - 24
     - 19,196
     - 17,215
     - 17,170
   * - read crossbar
     - 1
     - 5,763
     - 5,447
     - 5,403
   * - word-line tracker
     - 1
     - 17,749
     - 17,427
     - 17,436
   * - descriptors
     - 1
     - 1,840
     - 1,569
     - 1,564
   * - slot manager
     - 1
     - 191
     - 141
     - 141
   * - program sequencer
     - 1
     - 3,549
     - 3,098
     - 3,085
   * - channel ports
     - 4
     - 10,545
     - 7,917
     - 7,477
   * - configuration and status
     - 1
     - 3,638
     - 2,854
     - 2,881
   * - BIST controller
     - 1
     - 770
     - 661
     - 655
   * - BIST test data register
     - 1
     - 405
     - 414
     - 414
   * - top level and reset synchronizers
     -
     - 162
     - 2,754
     - 2,563
   * - buffers and logic added by placement repair
     -
     -
     -
     - 10,424
   * - total
     -
     - 73,808
     - 65,109
     - 74,714

One bank with its wrapper is 800 cells with borders kept and 717 in the flow, a channel port 2,636 and 1,979. Optimising across the borders saves 8,700 cells (12%). The write crossbar, the channel ports and the banks lose 3,300, 2,600 and 2,000 cells, and about 2,600 cells of shared logic land at the top level. Placement repair adds 0.15 cells for every synthesized cell, almost all of them buffers.

The tracker grows by about 3,600 cells and 624 registers (39 bits an entry) for every 16 entries. We synthesized the block at every accepted size with the flow's settings (run synth-sweep-1) and project the placed count with place-2's ratio of 1.1475.

.. list-table::
   :header-rows: 1

   * - TRACKER_ENTRIES
     - tracker (synthesis)
     - registers
     - block (synthesis)
     - block placed
   * - 16
     - 5,792
     - 16,848
     - 52,962
     - 60,800 (projected)
   * - 32
     - 10,488
     - 17,472
     - 58,418
     - 67,000 (projected)
   * - 48
     - 14,022
     - 18,096
     - 61,922
     - 71,100 (projected)
   * - 64
     - 17,427
     - 18,720
     - 65,109
     - 74,714 (place-2)
   * - 80
     - 21,232
     - 19,344
     - 69,070
     - 79,300 (projected)

The clock tree and hold repair come after placement, and we estimate them. The tree needs about one buffer for 20 sinks. At 64 entries it has 18,835 sinks (18,720 flops, 89 clock gates and 26 macro clock pins), which gives about 950 buffers. For hold we timed the placed design at the fast corner with ideal clocks and the 8 ps hold uncertainty (run hold-est-1). There, 2,537 of the 3,458 macro inputs fail, by up to 7.3 ps, and 3,369 lie within 40 ps. Once the tree stands, the macros' clock pins hang on the register tree and may be clocked some tens of ps away from their pin registers. We therefore count one delay cell on every macro input (the largest hold cell gives 34 to 41 ps at the fast corner). Only 17 register endpoints fail with ideal clocks, all of them scan inputs, but 5,200 scan inputs lie within 25 ps, and the tree's local skew will push some of them under. We allow 2,000 cells for those, which brings hold repair to about 5,500 cells.

.. list-table::
   :header-rows: 1

   * - TRACKER_ENTRIES
     - placed
     - clock tree
     - hold cells
     - total
     - from 85,000
   * - 48
     - 71,100
     - 910
     - 5,400
     - 77,400
     - -7,600
   * - 64
     - 74,714
     - 950
     - 5,500
     - 81,200
     - -3,800
   * - 80
     - 79,300
     - 970
     - 5,600
     - 85,900
     - +900

TRACKER_ENTRIES is therefore 80, five entries for each die. The decision turns on the tree and the hold cells together. A size of 64 would come nearest only if they added more than 8,000 cells, and 48 only if they added more than 12,100. At 80 the tracker's loop compares five entries of a die group in place of four, and the placed timing at the slow corner must be checked at that size. At 80 the block is still far below the 110,000 synthesized cells above which the tracker would have to shrink.

The first full pass at 80 entries measured more than this estimate (runs place-3, cts-3 and route-3): 70,210 synthesized cells, 78,862 after placement, 84,996 after the clock tree and its hold repair (949 tree buffers, 4,934 hold buffers) and 88,318 after repair at global route, 3.9% over 85,000. The estimate left out the 3,300 cells that repair adds at global route. The 64-entry netlist had 80,970 cells after its clock tree, so with the same growth it would have ended near 84,300, nearer to 85,000. The choice of 80 stands for this pass, since at 64 a die's four entries can fill and the interface's wait for a free entry then has an open question (see the README's known weaknesses); it is to be settled again with the routed counts of both sizes.

For the second pass TRACKER_ENTRIES is 64, four entries a die. At 80 a die never uses its fifth entry, since it holds at most four units at once (two drained units that wait for their completion report and two staged in its channel's two slots), so 16 entries were logic without a function. The open question at 64 is settled in the interface specification (Tracker rules): a lookup that only waits holds nothing, and each die has a turn that serves two waiting intakes in the order in which they first waited. The flow's synthesis of the second freeze gives 65,945 cells, against 70,210 at 80 entries.

By unit, the flow's synthesis of the second freeze (3af007b) and the final netlist of its layout (run final-7) count as follows. Taps and fill are left out. The final count puts the clock tree, the hold cells, the port buffers and the test-net buffers at the top level, since the tools name them there: 1,635 tree buffers and 8,120 hold cells of its 22,293.

.. list-table::
   :header-rows: 1

   * - unit
     - flow synthesis (3af007b)
     - final (final-7)
   * - word-line tracker
     - 17,740
     - 17,757
   * - staging banks (24)
     - 17,225
     - 17,079
   * - channel ports (4)
     - 8,029
     - 7,425
   * - read crossbar
     - 5,456
     - 5,418
   * - program sequencer
     - 3,165
     - 3,145
   * - configuration and status
     - 2,748
     - 2,767
   * - write crossbar
     - 2,134
     - 2,120
   * - read-back intake
     - 1,982
     - 1,906
   * - host intake
     - 1,928
     - 1,866
   * - descriptors
     - 1,576
     - 1,571
   * - BIST controller
     - 668
     - 664
   * - test data register
     - 403
     - 403
   * - slot manager
     - 141
     - 140
   * - reset synchronizers
     - 4
     - 4
   * - top level
     - 2,746
     - 22,293
   * - total
     - 65,945
     - 84,558

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
   * - staging banks
     - ``fakeram_256x128``
     - 24
     - 16.72 x 84.0
   * - descriptors
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6

Both macros have a typical view only (218 ps clock to output, 50 ps setup and hold), which also stands at the fast corner; timing carries a 10% derate on them. Every macro input and output is registered next to the macro. The kit's simulation model of the 256x128 macro ORs writes and the 128x64 one is empty, so the project's own models are in ``tb/models``. Timing figures that involve the macros rest on these typical-only views and are estimates.

Floorplan
---------

The core is sized from the synthesized netlist at 58% utilization and a 3:2 aspect. In place-2 the standard cells take 10,175 um2 and the macros 34,430 um2 (24 x 1,404.5 and 2 x 361.2). The core must then hold 76,905 um2, which at 3:2 is 339.6 x 226.4 um. The width is rounded to whole sites of 0.054 um. The height is rounded to whole groups of eight rows (2.16 um), because a bank flush with the north edge then has its pins on the M4 tracks. A margin of 2.16 um on every side gives the die.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 339.66 x 226.80 um, 77,035 um2
   * - die
     - 343.98 x 231.12 um
   * - utilization at the floorplan
     - 57.9%
   * - utilization after detailed placement
     - 61.1%

The figures are those of place-2. At 80 tracker entries the cells grow by about 510 um2 (run synth-sweep-1), and the core by about 880 um2 (1.1%).

The 24 banks stand in two rows of six mirrored pairs, the north row flush with the north core edge and the south row with the south edge. In each pair the west macro is mirrored (MY), so both pin edges face the pair's shared channel, and neighbouring pairs abut back to back. A pair is 2 x 16.72 + 14.58 = 48.02 um wide, and a row of six is 288.12 um long. The north row is centred and leaves a strip of 25.8 um at each end. The south row must end west of the keep-out. It starts 13.66 um from the west core edge and ends at x = 303.94 um, just short of the keep-out's edge at 303.98 um. The south-west strip is too narrow for tapped rows and has none. The two descriptor macros are a mirrored pair with the same channel, at the top of the central band under the fourth north pair, between the tracker and the sequencer.

.. list-table::
   :header-rows: 1

   * - macros
     - x (um)
     - y (um)
   * - banks 0 to 11 (north row)
     - 27.92 to 316.04
     - 144.96 to 228.96
   * - banks 12 to 23 (south row)
     - 15.82 to 303.94
     - 2.16 to 86.16
   * - descriptors (``u_ram_hi`` MY, ``u_ram_lo`` R0)
     - 171.98 to 220.00
     - 123.36 to 144.96

A channel is 270 sites (14.58 um) wide. This is about the narrowest channel whose rows still get tap cells, since ASAP7 rows under 14 um beside a macro get none. No halo is kept on the channel side. Each channel holds the pin registers, BIST muxes and comparators of its two banks, and later one or two hold cells on each of their 276 macro inputs, which take 30 to 60 um2 of its 1,225 um2. In place-2 the north channels are 25% filled. The south ones are 43% filled, because the placer also put most of the read crossbar and half of the channel-port logic there.

The central band between the rows is 58.8 um high (y = 86.16 to 144.96 um) and spans the core. It holds the tracker, the sequencer, the configuration unit, the slot manager, both intakes and the other half of the channel-port logic. In place-2 it holds 46,000 of the 74,714 cells at 37% of its area. The clock pin is on the north edge over the pin channel of the third north pair, next to the middle, so that the clock comes down the channel to the tree's root in the middle of the band (see the second layout pass below).

A bank's read pins take the lower 37 um of its pin edge, so in the south row the read data of a slot meets at the foot of its two channels, and its slot select crosses between them there, over the bank and under the row on the few horizontal tracks left. The banks' output registers and the slot selects fill 25 to 31% of a foot. Left free, the placer added channel-port FIFOs and channel selects up to 52 to 58%, and in the first layout of the fifth freeze (final-13) such a foot overflowed in global and detailed routing. Global placement therefore sees a partial blockage of 40% over each south channel's foot, up to the top of the read pins, and the blockages are removed before legalization so that the tree and hold repair may use the feet. In final-14 the feet are 25 to 28% filled at placement and every channel port stands in the central band.

The keep-out is 40 x 40 um in the south-east corner of the die (x = 303.98 to 343.98 um, y = 0 to 40 um). It is a placement blockage and an obstruction on M1 to M7, the rows beneath it end at its west edge so that no tap falls inside, and no bump is placed over it. The M8 and M9 straps cross it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span
   * - west
     - ``hw_*``, ``rb_*``, ``st_*``
     - 328
     - M4 (195), M6 (133)
     - the central band, y = 86.16 to 144.96 um
   * - east
     - ``ch0_*`` to ``ch3_*``
     - 396
     - M4 (226), M6 (170)
     - y = 44.0 to 164.96 um, from above the keep-out to 20 um above the band
   * - north
     - clk, rst_n, tck, trst_n, ``tap_*``, scan_en, test_mode, ``scan_in`` and ``scan_out``
     - 108
     - M5
     - the whole edge, each chain's pair 1 um apart every 7.08 um in chain order, clk at x = 171.99 um
   * - south
     - none
     -
     -
     -

Power grid
----------

Power runs on M8 and M9 and reaches the cells through the M1 and M2 rails. The grid below is the one of place-2.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row edge
     - 0.018
     - 0.27, a net every 0.54
   * - M2 to M9
     - a stack of up to four cut columns at every crossing of a rail with an M9 strap of its net, cuts at a pitch of at least 0.078 um (0.098 on V8)
     -
     - 5 along a rail
   * - M8
     - horizontal straps across the whole core, macros included, each centred on a rail of its own net and kept 0.04 um from the other net's stacks, with three rows of cuts to every M9 strap of its net
     - 0.36
     - about 2.16 for each net
   * - M9
     - vertical straps, VDD and VSS in turn, over cells and macros
     - 1.4
     - 2.5, a net every 5
   * - M9
     - one pad a bump, drawn on the two straps of its own net under it
     - 17 x 17
     -
   * - M4 to M9
     - stacks from the straps onto each macro's M4 supply pins
     -
     -

The bumps lie on a 50 um grid centred on the die, seven columns by five rows, with VDD and VSS alternating in both directions. The one over the keep-out is left out, which leaves 17 VDD and 17 VSS bumps. Each bump centre lies midway between a VDD and a VSS strap. Bumps of one net are therefore 100 um apart along a row or a column and 70.7 um apart on the diagonal. The straps repeat every 5 um for each net. The first layout pass had 1.6 um straps every 10 um for each net, enough to put every channel (14.58 um) and every macro (16.72 um) under straps of both nets, but its drop missed the limit (see the second layout pass below).

Drop estimate
~~~~~~~~~~~~~

Sign-off holds the static drop at 1.0 times the virus power to 2.4% of the typical corner's 0.7 V, which is 16.8 mV on each rail. What follows is an estimate, since no virus activity exists yet and the tree is not built. We took the power from the placed design without vectors (run power-est-1).

.. list-table::
   :header-rows: 1

   * - part
     - power
     - basis
   * - standard cells
     - 210 mW
     - place-2 at the typical corner, wires from placement, every input toggling each cycle and the activity carried through the logic
   * - clock tree
     - about 10 mW
     - an allowance for about 950 buffers and their wires
   * - macros
     - 39.4 mW
     - 24 x 1.6 mW and 2 x 0.5 mW, one access a cycle
   * - total
     - about 260 mW
     - 370 mA on each rail, 22 mA a bump

The cell figure errs high. In the virus only six of the 24 banks are written or read in a cycle, and the others' registers are gated. With the analysis' default input activity of 0.1 the cells take 156 mW. Averaged over the core the current is 4.8 uA/um2. Locally it is 9.2 uA/um2 in the central band, 10.8 in the south channels, 6.1 in the north channels and 1.6 over the macros.

The platform's extraction rules give M8 8.45 and M9 8.89 ohm/um at 0.04 um width, which is 0.34 and 0.36 ohm a square (sign-off reads M9 at about 0.4). A 1.6 um strap is then 0.22 ohm/um and a bundle of eight collectors 0.35 ohm/um. The rails are 70 ohm/um on M1 and 46 on M2, 28 in parallel, and a two-cut stack from M2 to M9 is about 40 ohm.

.. list-table::
   :header-rows: 1

   * - part
     - case
     - drop
   * - rails and stacks
     - stacks 10 um apart along a rail, 9.2 uA/um2
     - 1.7 + 2.0 = 3.7 mV (0.5%)
   * - mesh between bumps
     - an even sheet at 4.8 uA/um2, each bump feeding a disc of 5,000 um2 from a pad of 8.5 um radius, M9 at 2.25 ohm a square along the straps, collectors and rails at 8.1 across them
     - 17 mV (2.5%)
   * - channel strap fed from the band
     - a north channel, 7.5 mA on its one strap of the net, fed 29 um below the row and drawn along 84 um
     - 120 mV (17%)
   * - analysis of the placed grid (power-est-1)
     - worst on VDD and VSS
     - 233 and 307 mV (33% and 44%)
   * - same, rails and stacks made ideal
     - worst on VDD and VSS
     - 120 and 168 mV
   * - same, M8 and M9 made ideal
     - mean and worst
     - 4 mV mean, 51 to 75 mV worst

For the even sheet we use the drop of a disc of radius R fed at its centre through a pad of radius r, with a sink of J per unit area on a sheet of R\ :sub:`s` ohm a square:

.. math::

   \Delta V = \frac{J R_s}{2} \left( R^2 \ln\frac{R}{r} - \frac{R^2 - r^2}{2} \right)

With the sheet taken as the geometric mean of its two directions (4.3 ohm a square) this gives 17 mV. The even sheet is the best this grid can do, since the band and the south channels draw twice the average, and it misses the limit even before the rails' 0.5% is added.

The bank rows are far worse. The collectors stop at the macros, so an M9 strap over a channel that has no pad of its own net is fed only from the central band's collector, through up to 113 um of M9. The analysis of the placed grid agrees. Its worst drops lie in the channels of both rows, and they stay above 100 mV with the rails made ideal. The few spots where the rails and stacks alone reach 51 to 75 mV (near x = 287, y = 84 um and x = 78, y = 111 um) have not been traced yet. Note that the placed database leaves the scan flops unconnected to the rails until the last stage connects them, so the analysis connected them first.

The grid therefore has to change before the clock tree is built on it. By this estimate it needs M8 of both nets across the bank rows, tied to every strap it crosses, so that no strap over a channel is fed from further than about 25 um. M8 can pass over the macros, which block only M1 to M4. It also needs about 3 to 4 um of M8 for each net in every 50 um of height, against the 0.96 um of today's collectors, to bring the even sheet under 1.9%. Over the cell rows M8 can only be narrow straps between the rails, and most of that metal must lie over the macros. Straps of 3.2 um on M9 would halve the M8 needed. The revised grid is to be checked with the same feed points by analysis of the placed design.

Macro power in the drop analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's drop analysis counts 141.5 mW of macro power on either workload (signoff-4 and signoff-4w). That is the 39.4 mW that the specification gives for the SRAMs (24 x 1.6 mW and 2 x 0.5 mW at one access per cycle) plus the power that the SRAM models' own Liberty views give, about 102 mW, so the analysis draws about 3.6 times the SRAM power that the specification gives. The SRAMs are the kit's abstract macros, without a real layout or power model, so every drop figure of this block rests on them and is an estimate. Its error lies on the safe side, since the macros' current is overstated.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - clk
     - 0.709 ns (func, mbist), 10 ns (shift)
     - everything but the test data register
   * - ``tck``
     - tck
     - 20 ns (func, mbist), 10 ns (shift)
     - ``mbist_tdr`` and its synchronizers

The clocks are asynchronous. The only crossings are between ``mbist_tdr`` and ``mbist_ctrl``: a request and an acknowledge, each through ``sync_2ff``, with the mask and the result word held stable while the handshake runs. The core keeps an acknowledge that it has raised, and its result, through a core reset until the request falls. Each crossing path is bounded by set_max_delay -ignore_clock_latency of one core period, with its hold check dropped.

ASAP7 scan flops have no asynchronous reset, so every register resets synchronously. ``reset_sync`` samples rst_n with two plain flops for both assertion and release, and the same module on tck makes the test domain's reset. Clock gates (``clock_gate``, an ICG whose test enable is test_mode OR scan_en) sit on every register group that holds between its loads: the bank registers and each bank's control, the tracker's die groups with their lookup results, the channel ports, the status queue, the sequencer's queues and plane-page identity, the descriptor store and the intakes' pin, header and CRC registers. Each SRAM's clock pin also has its own gate, enabled by the registered chip enable, so a macro is clocked only in the cycles in which it is accessed (functional or BIST). Each gate's enable is the functional enable OR the synchronized reset OR BIST activity, so a reset and BIST reach every gated register. Three gates leave BIST out, because their registers must keep their values through a BIST run: the intakes' pin register and CRC, which hold a header that waits while BIST runs, and the sequencer's plane-page identity.

The intakes' pin register is enabled by an accepted beat, in_valid AND ready. in_valid arrives 320 ps after the clock edge and must reach the gate before the clock does, which is earlier than at the register's flops by the delay of the buffers behind the gate. The sign-off's clock-gating checks time this path in every mode and corner.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - clk 0.709 ns, tck 20 ns
     - scan_en = 0, test_mode = 0
   * - ``shift``
     - clk and tck 10 ns
     - scan_en = 1, test_mode = 1
   * - ``mbist``
     - clk 0.709 ns, tck 20 ns
     - scan_en = 0, test_mode = 0, hw_valid = 0, rb_valid = 0

The BIST select is a register in each macro wrapper and is never held by case analysis, so both sides of every BIST mux are timed in ``func`` and ``mbist``.

Latency budget
--------------

The latency from the last beat of a plane-page's last sector at the intake's pins to its first beat at a channel port is at most 13 cycles without contention: pin register 1, CRC result 2, key register 3, commit 4, sequencer choice 5, bank input register 6, SRAM 7, bank output register 8, slot select 9, channel select 10, gearbox 11, port register 12, and one cycle of margin. No bank is read before the CRC result.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The west ports have 320 ps outside and the east ports 390 ps. Inside, port registers may lie 30 ps from the mean arrival, and 5% OCV on up to 380 ps of insertion moves an edge by another 19 ps. That leaves 709 - 320 - 21 - 30 - 19, about 320 ps, for a west port's path inside the block, and 709 - 390 - 21 - 30 - 19, about 250 ps, for an east port's. Every port therefore has a register within a few cells of its pin, and each chN_ready fans out to its port's enables through a short tree.

Test
----

Full scan: every flop but the two stages of each reset synchronizer is on a chain. Chains are stitched by location after global placement, one clock per chain (chain 47 holds the tck domain), none ending on a synchronizer's first stage, each at most about 600 flops. The memory BIST runs march C- (10N) on all 26 macros at the core clock, four banks at a time and then both descriptor macros, so that BIST power stays below the functional power virus. Its control and results form a 64-bit IEEE 1149.1 test data register on tck.

Power measurement
-----------------

The power-virus requirement compares the standard-cell power of two bench runs on the final netlist, and the drop analysis takes its currents from the same runs. We measure each run over its steady part only, so that the lead-in (reset, configuration and the filling of the first slots) and the drain at the end, in which the block idles, dilute neither figure. The same windows serve the ratio and the drop.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - why
   * - power virus (``test=virus``)
     - from the bench's figure virus_start_ns to virus_end_ns, 20,000 cycles from the first channel beat (899.7 to 15,079.7 ns)
     - the specification defines the virus as its 20,000 saturated cycles, and the bench checks in each of them that both streams offer a beat
   * - sustained workload (``test=workload``)
     - from cycle 3,446, when the last of the four channel ports starts its first plane-page, to cycle 50,448, when the first port to finish ends its last (2,444 to 35,767 ns at 0.709 ns)
     - in this span every channel port sends one beat a cycle, the block's sustained rate, and both input streams deliver

The bench prints no figure for the workload's span, so the sign-off configuration holds it as times. They come from the channel start cycles of a trace run of the workload test on the RTL (``+trace``: the four ports start their first plane-pages at cycles 1,296, 1,451, 2,364 and 3,446 and their last at 46,352, 46,507, 47,436 and 48,519, each 4,096 cycles long), and hold for every netlist that is cycle-equivalent to the RTL. They must be taken again when the workload's traffic or the block's latency changes.

RTL freeze
----------

The RTL was first frozen at commit 1999e13, whose netlist the first and second layout passes carry (runs route-3 to final-6). It is frozen again at commit 3af007b, at 64 tracker entries, after the changes that the review of those passes called for: the tracker size, the die turn for two waiting intakes, the removed commit failure, the framing of sectors by count, the drop count of a late sector header, and the clock gates of the register groups that hold between loads. The third freeze, at commit 3c6627b, adds the clock gates of the power recovery (Power recovery below, review rows CR-6 to CR-10); it changes nothing at the ports. From a freeze on, a change to rtl/ needs a reason from a report, a review or a failing test, written in its commit.

The outline follows from the frozen netlist. The flow's synthesis of 3af007b gives 65,945 standard cells of 10,275 um2 (by the cells' LEF sizes, as the floorplan stage counts them), and the 26 macros take 34,430 um2, together 44,705 um2. At 58% starting utilization the core must hold 44,705 / 0.58 = 77,078 um2, which at 3:2 is 340.0 x 226.7 um. The core height is kept to whole groups of eight rows (2.16 um), so that the north bank row has its pins on the M4 tracks: the nearest is 105 groups, 226.8 um. The width is then 77,078 / 226.8 = 339.85 um, rounded up to whole sites, 339.876 um (6,294 sites). The core is 339.876 x 226.8 um (77,084 um2, 3:2 within 0.1%), and with the 2.16 um margin on every side the die is 344.196 x 231.12 um, or 79,551 um2. The floorplan stage places this outline as fixed figures, so that the outline, the macros and the pins no longer move with a new synthesis, and it stops when a netlist fills more than 58.1% of the core (58% with the 0.1-point tolerance that the aspect has too). The fourth freeze filled 58.06% of it, and the fifth fills 58.00%. The specification's die-area goal is this outline, at most 79,551 um2.

Second layout pass
------------------

The first whole sign-off run (signoff-2, on final-4's layout) and the trials recorded in runs/ call for five layout changes. The RTL stays as frozen.

.. list-table::
   :header-rows: 1

   * - change
     - what calls for it
   * - M9 straps of 1.4 um every 2.5 um (a net every 5 um), stacks of up to four cut columns
     - static drop of 2.83% (VDD) and 2.93% (VSS) on the power virus against 2.4% in signoff-2; in the drop trials this grid halved the vectorless drop and put every rail within 6 um of a stack
   * - cut pitch of 0.078 um on the grid's stacks
     - 6,028 V6 spacing markers in signoff-2 (cuts 34 nm apart where 45 nm are wanted); with the pitch, a scratch measurement of the trial grid's cut shapes (run grid-cuts-1) found them at least 46 nm apart on V6; the sign-off's layout rule check decides
   * - a buffer on every signal port
     - 236 ports without a buffer in signoff-2's electrical check
   * - SLVT clock buffers and a 20 ps skew target
     - insertion of 395.6 ps at SS on final-4 against the 380 ps limit; 336.5 ps in the clock-tree trials
   * - clock pin over a pair's channel; eight rows between the descriptor macros and the north bank row
     - the tree builder's 150 um detour over the bank row; the router's two spacing markers where the descriptor macros abutted the banks


Third layout pass
-----------------

The third pass lays out the netlist of the second freeze (64 tracker entries) in its fixed outline. Its changes, and the runs that call for them:

.. list-table::
   :header-rows: 1

   * - change
     - what calls for it
   * - 64 tracker entries, the die turn, framing by count, and a fixed outline of 344.196 x 231.12 um
     - at 80 entries a die never used its fifth entry; the full-die livelock and the 4 KB trailer loss (RTL freeze above)
   * - 44 clock gates on register groups that hold between loads (3,959 flops)
     - the virus drew 1.15 times the workload's standard-cell power against 1.3 (run power-breakdown-1)
   * - no grid stack with metal on M3 to M7 within 0.5 um of a macro signal pin along its layer, or one track across it
     - the router markers at u_bank[5]'s pin edge, where a stack's M4 pad stood on the pins' tracks (run route-markers-1)
   * - the nets that test_mode and scan_en hold constant repaired as buffer trees after every stage, and delay cells only in hold repair
     - 73 pins over the 320 ps slew limit at the clock gates' test enables in signoff-4 (run test-nets-1)

The grid rule removes the stacks in front of about half of the 26 pin edges (1,675 on the fixed outline). Their rails stay connected through the rails' own M1 and M2 vias and the stacks further along, and a vectorless analysis of final-6 with and without them moved the worst drop by 1 mV (run route-markers-1).

Power recovery (release 1.1)
----------------------------

Release 1.0 signs off but draws nearly the same standard-cell power on the sustained workload as on the virus, because both runs clock the same registers in the same cycles (runs power-breakdown-1 and virus-ratio-2). Release 1.1 cuts that shared clock power at its causes, on the RTL of the third freeze and a fourth layout pass.

.. list-table::
   :header-rows: 1

   * - change
     - what calls for it
   * - a clock gate on each SRAM's clock pin, enabled by its registered chip enable
     - every macro clocked in every cycle while a bank is accessed in about 8% of them, and the SRAM views put almost all of their internal power on the clock pin (power-breakdown-1)
   * - clock gates on the bank control registers, the intakes' pin and CRC registers and the sequencer's plane-page identity, and the tracker's lookup results moved onto their die group's gated clock
     - the largest register groups clocked in every cycle while they hold (power-window-1, power-breakdown-1)
   * - tree buffers of at most BUFx8 below the root, and each SRAM's own SLVT gate driving its clock pin in place of a BUFx12f
     - 116 BUFx12f and 17 BUFx16f drew 2.6 mW in final-7's tree
   * - each SRAM's gate placed beside its clock pin and hung on the tree 10 ps ahead of the registers that drive the SRAM's inputs
     - 5,067 hold cells on the SRAM inputs, whose clock came 28.8 ps after their write-data registers (hold-census-1); gates left where placement put them stood up to 50 um from their SRAMs, with 177 ps of clock slew and 66 ps of skew at SS (run power-recovery-1)
   * - hold repaired first on the global routes
     - 1,967 hold cells between scan neighbours that the routed design did not need (hold-census-1)

Clock tree size
---------------

Both workloads clock the same registers in the same cycles, so the power of the tree adds as much to the workload as to the virus and lowers the virus ratio. The tree is therefore built no larger than the gates need. The tree builder gets a skew target of 40 ps of the specification's 60, and aims its leaves at 44 ps of slew at the registers (four fifths of the 55 ps sink limit) where the libraries alone would give 37.5 ps. Each clock gate's branch starts with a BUFx8 at most, and the trunk's root is the only BUFx16f. With a 20 ps target and the libraries' slew the same placement took 2,270 tree buffers, 104 of them above the trunk's leaves, against 1,407 and 13 (run tree-size-1). The smaller tree has few nets near the SRAMs that arrive early enough for an SRAM's gate, so each SRAM's gate is an ICGx4, which drives the clock pin faster than the ICGx2 and brings every SRAM within about 20 ps of its aim.

Status report order (fourth freeze)
-----------------------------------

Reports must enter the status queue in the order they arose (interface specification, Status stream), over the three sources and the four channels. Two pieces of logic keep that order.

The sequencer handles completions one at a time. It keeps the channel of each waiting completion in a queue of eight entries, two a channel, in the order the plane-pages left their channels, the lower channel first within a cycle, and takes the head. It also counts, each cycle, the completions that end a unit, since only those give a report.

The status unit keeps a count of the unit completions that have arisen and are not yet queued. Each intake offers one report at a time; when one is first offered, the unit records how many completions arose before it or in the same cycle, and the report goes in only once those have. Two intake reports keep the order in which they arose, the host's first in a tie. A report arises at the failing beat, which the intake reports two cycles later, but a first header's fault is found in the check a cycle after that, so the intake marks such a report as early and the unit places it a cycle earlier. A read-back report that is not early waits one cycle before it enters, because a host report of the same cycle can still arrive as an early one. For example, with last beats on channel 0 in cycle T-2, channel 2 in T and channel 1 in T+3, the sequencer reports 0, 2, 1; and a host report held for room since cycle 2,266 goes ahead of a completion of cycle 5,245 when room appears.

Configuration boundary (fifth freeze)
-------------------------------------

A configuration packet divides the read-back stream at its last beat (interface specification, Configuration). A first header can be taken well before it starts its plane-page, since it waits in the intake's pin register while the plane-page before it commits or reports, and for as long as a report waits for room. Each intake therefore marks the beat that sits in its pin register in the cycle in which the packet's trailer is checked. That beat was taken no later than the packet's last beat, so the configuration hold does not stop it, and the intake does not count as idle while it waits. The answer then waits until its plane-page is committed or dropped, and the plane-page is checked under the setting in force. A beat taken later clears the mark. On the host stream the marked beat is always the packet's own trailer, which leaves in the same cycle, so only the read-back intake ever starts a plane-page on the mark. For example, with a read-back plane-page failing its CRC in the cycle before the packet's last beat and the next first header taken with that beat, the CRC error comes first, the next plane-page is checked under the old die map and staged, and the packet is answered busy after its commit.

