Interface specification
=======================

The block `pag` takes 4 KB sectors on two 128-bit streams from the west edge, checks their CRC, stages them in 24 single-port banks as whole plane-pages, and sends each complete plane-page to one of four 32-bit channel ports on the east edge, in the order that the NAND die loads them. A word-line tracker keeps the open program units. Configuration packets arrive on the host stream and every answer, error and unit completion leaves on the status stream. This page says what is seen at the ports and registers, in enough detail to verify the block from it.

Terms
-----

Sector
  4 KB of data, 256 beats of 128 bits.

Plane-page
  1, 2 or 4 sectors (page size 4, 8 or 16 KB), stored in one slot and sent to one channel as 1,024 beats per sector.

Unit
  One word line of one die, with one plane-page per plane (SLC) or three per plane (TLC: lower, middle and upper page). A unit is one tracker entry.

Index
  A plane-page's place in its unit: ``index = page_type * P + plane``, where P is the planes per die (1, 2 or 4). A unit has ``U = P`` (SLC) or ``U = 3P`` (TLC) plane-pages, and the die loads them in index order.

Channel
  Die ``d`` belongs to channel ``d / 4`` (dies 0 to 3 on channel 0, and so on).

Ports
-----

All ports but the TAP and scan ports are timed on `clk`. Every stream uses valid and ready: a beat moves on a rising edge of `clk` where both are high, the sender keeps valid, data and last stable until then, and valid never waits for ready.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk
     - in
     - 1
     - core clock, 0.709 ns
   * - rst_n
     - in
     - 1
     - core reset, active low, asynchronous (synchronized inside)
   * - tck
     - in
     - 1
     - test clock from the chip's TAP, 20 ns, asynchronous to clk
   * - trst_n
     - in
     - 1
     - test-domain reset, active low, acts while tck runs
   * - hw_valid, hw_ready, hw_data, hw_last
     - in, out, in, in
     - 1, 1, 128, 1
     - host-write stream: sectors and configuration packets
   * - rb_valid, rb_ready, rb_data, rb_last
     - in, out, in, in
     - 1, 1, 128, 1
     - read-back stream: sectors only (folds)
   * - st_valid, st_ready, st_data
     - out, in, out
     - 1, 1, 64
     - status stream
   * - chN_valid, chN_ready, chN_data (N = 0 to 3)
     - out, in, out
     - 1, 1, 32
     - channel port N, one beat of plane-page data
   * - chN_last
     - out
     - 1
     - high on the last beat of a plane-page
   * - chN_crc
     - out
     - 32
     - regenerated CRC of the plane-page, valid on the last beat
   * - chN_die, chN_plane, chN_page, chN_mode
     - out
     - 4, 2, 2, 1
     - plane-page identity: die, plane, page type (0 lower or SLC, 1 middle, 2 upper), mode (0 SLC, 1 TLC)
   * - chN_unit, chN_wl
     - out
     - 7, 16
     - tracker entry of the unit, and its word-line address
   * - tap_sel, tap_capture_dr, tap_shift_dr, tap_update_dr, tap_tdi
     - in
     - 1 each
     - test data register controls from the chip's TAP controller, on tck
   * - tap_tdo
     - out
     - 1
     - serial output of the test data register
   * - scan_en, test_mode
     - in
     - 1 each
     - scan shift enable and test mode; 0 in function and BIST
   * - scan_in, scan_out
     - in, out
     - 48 each
     - scan chains: 0 to 46 on clk, 47 on tck

The identity outputs of a channel are stable for the whole plane-page, whenever chN_valid is high. While chN_valid is low, during a BIST run too, chN_data, chN_last, chN_crc and the identity outputs carry no meaning. They may hold an earlier beat's values (chN_last stays high after a plane-page's last beat, for example) or, after reset, be unknown. A channel sequencer needs nothing from them then, since it can hold chN_ready low after chN_valid rises and send the die its command and address from the stable identity before it takes the first beat.

Stream framing
--------------

A sector is sent as 258 beats: a header, 256 data beats and a trailer. The trailer carries the CRC in bits [31:0], and its other bits are ignored. `last` is high on the trailer and on no other beat. A configuration packet is two beats, a header and a trailer, and comes on the host stream only.

The intake frames each stream by counting beats as well as by `last`. A sector ends at its 258th beat, and a configuration packet on the host stream at its second, whether or not `last` is on that beat, and the beat after it is taken as a header. A `last` on an earlier beat ends the sector or packet there. Every header but a configuration header on the host stream, where a plane-page's first header is due, starts a count of 258 beats, including headers of an unknown kind.

The CRC is CRC-32/MPEG-2: polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final inversion, with each 128-bit beat taken most significant bit first. A sector's CRC covers its header and its 256 data beats. A configuration packet's CRC covers its header.

Sector header (kind 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:124]
     - kind, 1
   * - [123:96]
     - reserved, sent as 0 and not checked
   * - [95:64]
     - command tag, opaque; returned with the unit's completion
   * - [63:48]
     - reserved
   * - [47:32]
     - word-line address
   * - [31:11]
     - reserved
   * - [10:9]
     - sector number in the plane-page, 0 to 3
   * - [8]
     - mode, 0 SLC, 1 TLC
   * - [7:6]
     - page type, 0 lower (SLC), 1 middle, 2 upper
   * - [5:4]
     - plane
   * - [3:0]
     - die

Configuration header (kind 2):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:124]
     - kind, 2
   * - [31:16]
     - die map, bit d set where die d is present
   * - [15:8]
     - page size in KB: 4, 8 or 16
   * - [2:0]
     - planes per die: 1, 2 or 4

Other bits are reserved. After reset the block holds 4 planes, 16 KB pages and all 16 dies.

Normal operation
----------------

Each stream sends one plane-page at a time, sector 0 first, and each sector's header repeats the plane-page's identity with its own sector number. Of a later header, only its kind, its sector number and `last` are checked. For each plane-page the intake does the following.

1. It takes the first header, checks its fields and looks it up in the tracker. The lookup changes nothing.
2. It claims a free slot for the plane-page's channel.
3. It writes each sector into its bank (sector s of slot k in bank 4k+s) and checks its CRC.
4. After the last sector's good CRC it commits the plane-page to the tracker in one update: a new entry for a new unit (index 0), or the staged bit and the next expected index of an open one.
5. The committed plane-page joins its channel's queue. The channel sends it once every earlier plane-page of that channel has gone.

The intake holds the first header of its next plane-page until its previous commit is visible to lookups. The sender must deliver each die's plane-pages in index order, and feed a die from one stream until the die's open unit has its last plane-page delivered.

A channel sends the plane-page's data in sector order. Each 128-bit word goes out as four beats, bits [127:96] first and [31:0] last. `chN_crc` is CRC-32/MPEG-2 over the plane-page's 32-bit beats, each taken most significant bit first, so it equals the CRC of the plane-page's 128-bit data words. chN_unit and chN_wl name the unit.

A unit is complete when every plane-page has left its channel. The tracker entry is then freed and a unit-complete report goes out on the status stream.

Tracker rules
-------------

The tracker has TRACKER_ENTRIES entries, TRACKER_ENTRIES / 16 for each die. TRACKER_ENTRIES is a multiple of 16 from 16 to 80, and its default of 64 gives four entries a die. Die d has entries ``d * TRACKER_ENTRIES / 16`` to ``(d + 1) * TRACKER_ENTRIES / 16 - 1``, the numbers that chN_unit reports, so at 64 entries die 13 has entries 52 to 55. An entry is open while it is valid and its next expected index is below U. A header's word line and mode form its tag, searched only within the die's entries.

.. list-table::
   :header-rows: 1

   * - lookup or commit finds
     - passes when
     - otherwise
   * - an entry with the tag
     - the entry is open, the stream owns it and the index equals its next expected index
     - order error
   * - no entry with the tag
     - the index is 0, no entry of the die is open, and an entry is free
     - order error; but a lookup that finds only that no entry is free waits, with nothing reported, until one frees

A die changes streams only between units, but the sender may start the next unit on the other stream as soon as the last beat of the open unit has gone, before that unit's commit. So an intake holds the die from the result of a passing lookup until that plane-page's commit or drop, and a lookup of the die by the other intake waits while the die is held. Without this wait a correct plane-page would be refused as an order error. A lookup that waits holds nothing, and a waiting intake retries its lookup every three cycles.

When both intakes want one die, the die's turn decides which goes first. The turn is free after reset, and while it is free the first intake whose lookup of the die waits, for any reason, takes it. While an intake has the turn, every lookup of that die by the other intake waits too. The turn is given up by the first lookup of its holder that does not wait, whether it passes or fails. When both intakes look up one die in the same cycle and neither has the turn, the read-back lookup waits, and if both wait the host takes the turn. The holder of the turn is therefore the next intake to pass a lookup of the die.

The turn and the bound below apply only where the plane-page that passes first leaves no unit of the die open at its commit, because it is the single plane-page of its unit (U = 1, SLC with one plane) or the last plane-page of an open unit. Otherwise the first intake's commit opens a unit that is still open when the other intake retries. The other intake's plane-page opens a second unit on the die while the first is open, so it fails the tracker rules. It is reported as an order error (code 4) and dropped, and its lookup gives up the turn. Such a plane-page breaks the rule that a die is fed from one stream until its open unit has its last plane-page delivered, so the fault is the sender's. For example, at the reset configuration (4 planes) two streams that both open a new unit on one full die end with the first stream's unit staged and the other's first plane-page refused as an order error.

Where the turn applies, it bounds the wait for a full die. The holder of the turn passes with the first entry of the die that frees after it took the turn. The other intake waits on the holder's plane-page, takes the turn at its next lookup and passes with the next entry that frees. An intake that waits for a full die thus passes by the second entry freed on that die after its first waiting lookup. For example, at 64 entries with both intakes sending single-plane SLC units to die 5, the die fills only while two of its units have left the channel and their completions wait behind a full status queue, and two more units are staged. The intake that waited first then gets the first of the four to free and the other intake the second, and the two go on in turn while both keep waiting.

At the ports, the end of a wait is the cycle in which the waiting intake takes the beat after its first header (in_ready high while in_valid is high), with valid held high by the sender. The table gives the count from each event that can end a wait. Where a wait depends on more than one of them, the latest one counts. The spread of two cycles in each count comes from the retry, which a waiting intake makes every three cycles.

.. list-table::
   :header-rows: 1

   * - the wait ends after
     - counted from
     - next beat taken, cycles later
   * - the free of an entry
     - the cycle of the channel's last beat (chN_valid, chN_ready and chN_last high) of the plane-page that completes the unit
     - 14 to 16
   * - the free of an entry
     - the cycle in which the unit-complete word is taken on the status stream
     - 4 to 6
   * - the other intake's commit
     - the cycle in which the other stream's last beat of the plane-page is taken
     - 8 to 10
   * - the other intake's drop
     - the cycle in which the other stream's beat that fails the plane-page is taken
     - 7 to 9

The counts from a free hold when the status queue is empty, st_ready is high and no other unit completion is in progress, since completions are handled one at a time. Inside the block the same free is the sequencer's completion (done_valid high), and the waiting intake takes its next beat 6 to 8 cycles after it. The counts were confirmed in a directed simulation with single-plane 4 KB pages, at 16 entries for the free and at 64 entries for the commit and the drop, over six retry phases on each stream.

A commit applies the same rules to the table as it is in that cycle, and on a passing miss allocates the lowest free entry of the die. The allocation records the tag, the owner stream, the planes and page size in force, and the first header as the unit's descriptor. An entry keeps those settings until it is freed.

A commit always passes. Between a passing lookup and its commit, the hold keeps the other intake off the die, so no other commit can open an entry of the die, take its free entries or claim the tag, and a completion only frees entries of units that are fully staged, never the open entry that the commit hits. The two intakes therefore never commit to one die in the same cycle, and the intake has no outcome for a refused commit.

Each plane-page that fails is consumed to its end, nothing of it is stored, its slot is released and one report is sent.

Units of one die are programmed in the order of their first commits. A unit whose first plane-page is dropped loses its place, so a later unit of the same die can go ahead of it. A sender that needs word-line order across units waits for the unit-complete report before it opens the next unit.

Configuration
-------------

A configuration packet is applied only on an idle block. From its last beat both intakes hold new plane-page headers. A read-back first header taken in the cycle of that last beat or earlier is in flight and is not held, even while it still waits in the intake behind the end of the plane-page before it or behind a report. Its plane-page is checked under the setting in force. Once no lookup or commit is in flight (a plane-page waiting for a slot counts as in flight), the tracker is empty, no slot is owned and the status queue has room, the setting is applied and answered in the same cycle, and the intakes are released. If any unit is open or staged, the answer is busy and nothing changes. Planes other than 1, 2 and 4, or page sizes other than 4, 8 and 16 KB, are answered refused and nothing changes. A configuration packet with a bad CRC is answered with a CRC error.

Status stream
-------------

Every report is one 64-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - code (table below)
   * - [59]
     - stream, 0 host-write, 1 read-back (the owner, for a unit completion)
   * - [58:55]
     - die
   * - [54:53]
     - plane
   * - [52:51]
     - page type
   * - [50]
     - mode
   * - [49:48]
     - sector where an error was found, else 0
   * - [47:32]
     - word-line address
   * - [31:0]
     - command tag for a unit completion; the configuration for a configuration answer (codes 6 to 8); else 0, also for a CRC or format error of a configuration packet

.. list-table::
   :header-rows: 1

   * - code
     - report
     - when
   * - 1
     - unit complete
     - the last plane-page of a unit has left its channel; identity from the unit's descriptor
   * - 2
     - CRC error
     - a sector or configuration packet with a bad CRC; its plane-page is dropped
   * - 3
     - format error
     - an unknown kind, a `last` on the wrong beat or missing, a sector number other than the expected one, a plane at or above P, a page type of 3, an SLC header with a page type other than 0, or a configuration packet on the read-back stream
   * - 4
     - order error
     - a lookup that fails the tracker rules
   * - 5
     - die error
     - a die outside the die map, in a header without a format fault. Where a header has both, it is a format error
   * - 6
     - configuration applied
     - [31:0] as in the configuration header's [31:0]
   * - 7
     - configuration busy
     - units were open or staged; [31:0] as requested
   * - 8
     - configuration refused
     - unsupported values; [31:0] as requested

Identity fields of an error report are those of the plane-page's first header. A format error at a header that is not a sector header has zero identity fields, whether that header is the plane-page's first or a later one, and a later one keeps its sector in [49:48]. Configuration answers have zero stream and identity fields.

After a CRC or format error in a sector, the intake consumes the rest of the plane-page: it counts out the sectors that the page size gives, each ending as the stream framing says. A trailer without `last` is a format error for its plane-page, reported with that trailer's sector, and the beat after it is read as the next header. So at every page size a missing `last` costs only the plane-page that it belongs to, and the next plane-page is taken in its own right. For example, with 4 KB pages a plane-page whose trailer lacks `last` is reported as a format error for sector 0, and the plane-page after it is staged as usual. A configuration trailer without `last` is a format error as well, and the packet is not applied. The sender's resend starts at the next plane-page boundary with sector 0. A sector number is checked against the one expected, so a resend that starts elsewhere is refused with a format error.

A sector header taken where a first header is due, with a sector number k other than 0, is a format error, reported with its own identity and sector 0. The intake then drops only the sectors left in the plane-page that the header names, which is n - k sectors where n is the number of sectors in a plane-page (1, 2 or 4), or one sector where k is n or more. The next header with sector number 0 starts a plane-page. This covers a resend that starts at sector 1 to 3, and the tail of a plane-page whose framing was lost, as after a stray beat or a sector of 259 beats. For example, with 8 KB pages a stray beat without `last` is framed as a 258-beat sector of its own and ends on the 256th data beat of the next plane-page's sector 0. That sector's trailer is then a one-beat frame and the sector 1 header drops sector 1 alone, which gives three format errors and one lost plane-page, and the plane-page after it is staged.

Reports from the two intakes and the sequencer are queued in the order they arise, and a report that waits for room keeps its place in that order. A unit completion arises at its channel's last beat. An intake's error report arises when the fault is found, at the beat that fails the plane-page or, for an order error, at the lookup, and the rest of the plane-page is consumed after it. A first header that has to wait before it is checked (behind a report, a configuration packet or a BIST run) counts as failing in the last cycle of its wait. Where two reports arise in one cycle, the sequencer's goes first, then the host's, then the read-back's. The queue holds eight. When it is full, the sequencer holds its next unit completion and each intake holds its next report, and each holds its own traffic until the report is taken. While a unit completion waits for room, each channel goes on sending until two of its sent plane-pages wait for their completions, and then holds.

Slots and channels
------------------

The buffer has six slots. A plane-page claims one at its first header, after its lookup passes. Each channel holds at most two slots. A stream whose channel has two, or that finds no slot free, waits, and when a slot frees it goes to the waiting streams in turn. A slot is released when its plane-page has left the channel or has been dropped.

A channel sends one beat a cycle while its ready is high, and sends a staged plane-page straight after the previous one. A plane-page of 16 KB therefore takes 4,096 cycles from its first beat to its last when ready stays high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both streams open one tag, in one cycle or apart
     - the first lookup to pass holds the die and the other waits; after the first commits, the other finds the entry owned by the other stream and is an order error, and if the first is dropped, the other passes, or waits for a free entry if the die is full
   * - both intakes wait for one die (a full die, or the other's hold)
     - the intake that waited first has the die's turn and allocates the next entry to free, the other the one after; of two first waits in one cycle the host's takes the turn. This holds only where the first commit leaves no unit of the die open (see Tracker rules); otherwise the other stream's first plane-page is an order error
   * - a commit and a completion to one entry in one cycle
     - both are applied
   * - an update and a lookup in one cycle
     - the lookup sees the table before the update; every port sees it in the next cycle
   * - both streams claim a slot in one cycle
     - the one whose turn it is gets it, the other waits
   * - both intakes commit to one channel in one cycle
     - both plane-pages are queued, the host's first
   * - a configuration packet against traffic on the other stream
     - the configuration waits until nothing is in flight; busy if any unit is open or staged
   * - a BIST start against traffic
     - refused; traffic is not disturbed
   * - status queue full
     - the report's source holds, as above
   * - channel ready low
     - that channel holds its beat; other channels and the intakes go on until the channel's two slots are taken
   * - descriptor write and read in one cycle
     - the write goes first; reads wait

Latency
-------

From the last beat of a plane-page's last sector at the intake's pins to its first beat at a channel port is at most 13 cycles, when the channel is idle and ready and no other request meets it.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - pin register
   * - 2
     - CRC result
   * - 3
     - key register
   * - 4
     - commit
   * - 5
     - sequencer choice
   * - 6
     - bank input register
   * - 7
     - SRAM read
   * - 8
     - bank output register
   * - 9
     - slot select
   * - 10
     - channel select
   * - 11
     - gearbox
   * - 12
     - port register
   * - 13
     - margin

No bank is read before the CRC result, since a beat that has left cannot be taken back.

Memory BIST test data register
------------------------------

The BIST control and results form one test data register of 64 bits on tck, selected by tap_sel. Bit 0 is next to tap_tdo.

.. list-table::
   :header-rows: 1

   * - TAP state (with tap_sel high)
     - action on the rising edge of tck
   * - Capture-DR (tap_capture_dr)
     - the register loads the result word
   * - Shift-DR (tap_shift_dr)
     - the register shifts one place toward bit 0, tap_tdi enters bit 63, tap_tdo shows bit 0
   * - Update-DR (tap_update_dr)
     - the control word is taken from the register, if start is set and no run is active

Control word, taken at Update-DR:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - start
   * - [24:1]
     - macro mask, banks 0 to 23 (bit 1 + k for bank k)
   * - [26:25]
     - macro mask, descriptor macros low and high
   * - [63:27]
     - ignored

A start with no mask bit set tests nothing and reads done alone.

Result word, loaded at Capture-DR:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - done, set when a start ends (refused and aborted starts included) and held until the next start. Once active has fallen, a refused start reads 0x3 and a start cut by a core reset 0x5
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

A run tests every macro in the mask with a march C- test (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), with all-zero and all-one words, at the core clock. The banks run four at a time (slot by slot), then the two descriptor macros together, which keeps BIST power below the power-virus workload. A full run takes about 16,700 core cycles.

A start is taken only while no run is active. The core starts a run only on a rising edge of its synchronized request, seen after its own reset, and only if the block is idle (tracker empty, no slot owned, both intakes between plane-pages, status queue empty); otherwise it answers refused. While a run owns the banks, hw_ready, rb_ready and every chN_valid are low. Polling (Capture-DR and Shift-DR, or an Update-DR without start) never disturbs a run.

The start timing is counted in clk cycles at the core. Cycle 0 is the first cycle in which the output of the core's request synchronizer (u_mbist.req_sync) is high after being low, and cycle n begins n rising edges of clk later. The idle test that decides between a start and a refusal is made in cycle 0. A first header taken before the clk edge that begins cycle 0 makes the block busy, and the start is refused. For a header taken at that edge or later the run starts, and the header's plane-page waits until the run ends.

.. list-table::
   :header-rows: 1

   * - cycle
     - seen at the ports and macro pins
   * - 0
     - the synchronized request is high, and nothing else has changed yet
   * - 1
     - hw_ready, rb_ready and every chN_valid are low
   * - 4 + g
     - the first macro enable of the run is high, where g is the lowest group with a mask bit set (k / 4 rounded down for bank k, 6 for the descriptor macros)
   * - end of run
     - the readies and valids return in the cycle in which the core raises its acknowledge, or, for a run cut by the request's fall, in the cycle after the first one with the synchronized request low

A mask that holds bank 0 therefore gives the first BIST access in cycle 4, and a mask of the descriptor macros alone gives cycle 10, because each of the six empty bank groups takes one cycle.

At the ports, the request rises on the Update-DR edge of tck and crosses two flip-flops on clk. Counting the rising edges of clk after that tck edge (an edge at the same instant does not count), cycle 0 begins at the second or third, the readies and channel valids are low from just after the third or fourth, and the first BIST access begins at edge 6 + g or 7 + g. The later figures apply when the first flip-flop misses the request in its setup window. A zero-delay simulation never misses, so there the readies drop exactly at the third edge. A testbench that needs the exact count whatever the crossing does can probe u_mbist.req_sync and the macro enables (ram_ce in u_bank[k].u_sbuf, u_desc.u_ram_lo and u_desc.u_ram_hi) hierarchically.

Resets
------

`rst_n` is synchronized by two plain flip-flops on clk, for both assertion and release, and the block's registers reset synchronously from that output. Every ready output, every valid output and every clock-gate enable follows it, so no port takes or offers a transfer while the logic behind it is in reset. `trst_n` likewise resets the tck domain through two flip-flops on tck.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - rst_n alone
     - 8 clk cycles
     - all core state is cleared: tracker empty, slots free, queues empty, configuration back to its reset value. Staged plane-pages are lost without a report. A BIST run is cut; when the core leaves reset with the request still high it acknowledges with aborted set and does not run, so the tck side completes its handshake and can start again. An acknowledge that is already high stays high through the reset, with its result, until the request falls, so the test data register always loads the start's own outcome.
   * - trst_n alone
     - 4 tck cycles, with tck running
     - the test data register, its control, done and request are cleared. A run in progress stops once the request's fall reaches the core, and the core drops its acknowledge. A new start is taken once that acknowledge has fallen.
   * - both
     - both lengths, and rst_n released no earlier than trst_n
     - both domains start clean; no BIST run starts, since the request is low. At power-up the tck domain's request flop holds any value until trst_n has been clocked, so the core must stay in reset until then; released earlier, the core would see an arbitrary request as it leaves reset.

The first cycle after the synchronized reset releases, every stream may transfer. The synchronizer adds two or three clk cycles between rst_n and the internal reset, in both directions.

Scan
----

In scan shift, `test_mode` and `scan_en` are 1, and both clk and tck carry the 100 MHz shift clock. Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 46 hold the clk domain's flip-flops and chain 47 the tck domain's. The two flip-flops of each reset synchronizer are not on a chain. In function and BIST, `test_mode` and `scan_en` are 0 and the scan outputs carry no meaning.
