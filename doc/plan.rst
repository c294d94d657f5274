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
     - per-channel queues, read issue under credits, completions
   * - channel ports, four
     - ``chan_port``, ``crc32_32``
     - word FIFO, gearbox, CRC regeneration, identity queue, port registers
   * - configuration and status
     - ``cfg_status``
     - settings, idle check, status queue of eight, report format
   * - memory BIST
     - ``mbist_ctrl``, ``mbist_tdr``
     - march C- on all 26 macros; the test data register on tck
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``sram_sp_*``
     - the only modules that name kit cells or macros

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

The clocks are asynchronous. The only crossings are between ``mbist_tdr`` and ``mbist_ctrl``: a request and an acknowledge, each through ``sync_2ff``, with the mask and the result word held stable while the handshake runs. Each crossing path is bounded by set_max_delay -ignore_clock_latency of one core period, with its hold check dropped.

ASAP7 scan flops have no asynchronous reset, so every register resets synchronously. ``reset_sync`` samples rst_n with two plain flops for both assertion and release, and the same module on tck makes the test domain's reset. Clock gates (``clock_gate``, an ICG whose test enable is test_mode OR scan_en) sit on the bank register groups, the tracker's die groups and the channel ports. Each gate's enable is the functional enable OR the synchronized reset OR BIST activity, so a reset and BIST reach every gated register.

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
