Protocol model
==============

The die-order, slot and tracker rules are the block's protocol, so we
model-checked them with Murphi before the tracker and sequencer RTL was
written. There are three models in ``model/``. ``messages.m`` runs the
protocol one message at a time: headers, sectors, commits, channel drains
and status reports, each an atomic step in any order. ``tracker.m`` runs the
tracker pipeline one clock cycle at a time, with the lookup, commit and
completion ports as registered stages. ``entry_wait.m`` runs one die's
tracker group, both intakes and the die's channel cycle by cycle, with the
intake states and the key, hold and result registers of the RTL, to check
how two intakes that want one die take turns. All three are checked with
rumur (Debian package ``rumur``, version 2025.02.02), which turns a model
into a C program that we compile with ``cc -O2 -mcx16`` and run on 4
threads.

``make model`` runs the models with the rules as proposed below and fails
if a run finds an error or takes longer than five minutes. Its last two
runs put the first hold rule back into the entry wait model, and they pass
only if the run finds the lock of finding 5 again. ``make
model-counterexamples`` switches each earlier rule change back to the
wording it replaced and passes only if every run finds its counterexample
again. Both write their models, verifiers and logs to ``build/model/``, and
neither runs in CI.

What the models check
---------------------

Each model has a correct sender and a faulty one. The correct sender feeds
each die in die order, puts all plane-pages of a unit on the stream that
owns it, and starts a die's next unit (on either stream) once the last
plane-page of the previous unit has been delivered, that is once its last
beat has been accepted. It does not wait for the commit. When a status
report says that a plane-page was dropped, it sends that plane-page again at
its next plane-page boundary, lowest position of the die first. The faulty
sender is a nondeterministic choice, limited by a fault budget, among a bad
CRC in any sector, a plane-page of a unit owned by the other stream and an
index past the end of the unit. The message model adds a new word line
inside the stream's own open unit and a die outside the die map. The
tracker model adds a unit that the read-back stream opens on a die the host
is feeding, and the entry wait model a plane-page sent ahead of die
order.

The checks are the same in all three models, except where the table names
one.

============= ==============================================================
Property      How it is checked
============= ==============================================================
Ownership     A commit may store only a correct plane-page, and only for a
              unit its stream owns. Every valid entry's owner is the unit's
              owner.
Data          A drained plane-page must come from a correct sender with good
              CRCs. Every plane-page of the workload drains exactly once,
              and every faulty plane-page gets exactly one report (message
              model). A correct plane-page is never refused as an order
              violation unless a fault came first.
Order         Per die, the channel must see a unit's plane-pages in index
              order with no other word line inside the unit's load, and a
              die never has two open entries.
Deadlock      rumur's stuttering deadlock check, and a liveness property:
              from every reachable state the workload can finish with the
              tracker empty, no slot owned and no report queued. The model
              then restarts.
Bound         Entry wait model only. An intake may lose at most one lookup
              that waits while an entry of the die is free and the other
              intake has nothing past a passing lookup. Once an entry is due
              to an intake, its lookup must pass or fail within three
              cycles. An entry is due to a waiting intake when it has the
              die's turn and an entry is free, or when two entries have
              freed since its first waiting lookup, in both cases only
              while the other intake has no plane-page between a passing
              lookup and its commit or drop.
============= ==============================================================

Message model
-------------

``messages.m`` has the host-write and read-back streams, dies 0 and 1 on
channel 0, two tracker entries a die (one in a second run), two slots, a
status queue of two reports and plane-pages of two sectors (8 KB). Planes
per die is 2, so an SLC unit has two plane-pages. The workload is unit A on
die 0 from the host, then unit B on die 0 from the read-back stream, and
unit C on die 1 from the read-back stream. Die 0 therefore changes streams
and both streams compete for the channel's two slots. The host stream may
also send one configuration packet, valid or not, at any point. The
channel's ready may stay low for any number of steps.

The message model has the die's turn from finding 5. A lookup that waits,
for a free entry or for the other stream, takes the turn of its die if the
turn is free, and the stream gives it up with its first lookup of the die
that passes or fails. The other stream's lookups of that die wait while the
turn is held. Because steps are atomic, this checks that the turn cannot
deadlock against configuration, reports and slots on two dies, but it
cannot show a lock that depends on cycle timing. The entry wait model
covers that.

The message model leaves out the following:

* TLC units (the tracker model has a TLC fold unit).
* Configuration values. A packet is only valid or not, and the model checks
  when it is answered, not what it sets.
* Framing errors and wrong sector numbers, which are beat-level intake
  behaviour.
* The same-cycle rules, because steps are atomic here. The tracker model
  covers them.
* A faulty plane-page that looks like correct traffic, such as the first
  plane-page of a word line nobody else uses. Such a plane-page opens a unit
  that the block cannot tell from a real one, and the unit holds its entry
  until the sender completes it. There is no timeout.

Tracker pipeline model
----------------------

``tracker.m`` takes one rule step per clock cycle. Inputs are chosen freely
each cycle: a header, a data stall or a last beat (good or bad CRC) on each
stream, and a completion on port 2. A last beat reaches the table four
cycles after the pins, as in the latency budget, and we assumed two cycles
for a header, which has no CRC stage. The table holds valid, tag, owner,
next expected index, and staged and drained bitmaps for each entry. All
three ports decide on the table as it was at the start of the cycle, and
their updates are merged at the end of it, so an update in cycle t is seen
by every port in cycle t+1. Completions come in commit order, at the
earliest in the cycle after the commit. The only stalls are the holds the
rules state, the wait for a free entry and the slot cap.

The workload is SLC unit A on die 0 from the host, a TLC fold unit B on die
0 from the read-back stream (six plane-pages), and SLC unit C on die 1 from
the host. As a fault, the read-back stream may also open a unit X on die 0
at any time, which it completes if the block accepts its first plane-page.
This gives the three back-to-back cases: plane 0 then plane 1 of one unit
at full rate, a fold commit and a completion to the same entry in the same
or the next cycle, and both intakes committing the same die in one cycle.
Data beats are compressed, so a plane-page can end one cycle after its
lookup. Any longer gap is also reached, so the real timings are included.

The tracker model leaves out the slot manager's details (slots are a count
with the cap and round robin), status reports, configuration and per-entry
settings. Its hold covers only a plane-page past a passing lookup, as
finding 1 proposed, and it has no turn. The first RTL raised the hold for
the whole LOOKUP state, which this model cannot show (finding 5).

Entry wait model
----------------

``entry_wait.m`` follows the RTL register by register for one die. Each
intake moves through IDLE, CHECK, LOOKUP, CLAIM, FILL, COMMIT, RESOLVE and
DROP. A key goes out in CHECK or COMMIT, the tracker group searches in the
next cycle on the table as it was at the start of that cycle, and the result
is back in the cycle after. A waiting intake therefore looks up again every
three cycles. Each intake's hold flag reaches the other port's search one
cycle late, as in the RTL, and a passing lookup is also covered by the
group's own copy of its result in the cycle in between. The die's turn is a
register of the group. The channel holds two slots, and the sequencer holds
up to two completions of plane-pages that have left the channel, so with
four entries a die the die can fill with no entry open. Completions free
entries in commit order.

The sender sends the host's units and then the read-back stream's, all on
die 0, in die order, and resends a plane-page once it has read its report.
Its faults are a bad CRC on a plane-page's last beat, a plane-page sent
ahead of die order (the stream's own next plane-page while the other stream
still has one to deliver) and, with two plane-pages a unit, the last
plane-page of a unit of the other stream. A plane-page ends one cycle after
its slot at the earliest, and any longer gap is also reached.

The smallest case is one entry a die (``TRACKER_ENTRIES`` = 16), units of
one plane-page (one plane, SLC), two host units, one read-back unit and one
bad CRC. The wait rule sees only whether the die has a free entry and
whether one is open, so a die whose one entry is staged is the same case as
a die whose four entries are. We run it at four entries a die as well.

The entry wait model leaves out the following:

* Other dies and channels. The turn belongs to one die, and a waiting
  intake only looks up its own die.
* Configuration, BIST and reset.
* The status queue. An intake's report never waits for room, and a
  completion may come any time after its plane-page has left the channel.
* Sector beats, CRC values and data, and TLC units.
* The other four slots of the buffer. Only the channel's cap of two is
  modelled.
* The sequencer's pace. Completions can come in consecutive cycles, which
  is faster than the sequencer and only adds cases.

Besides the checks in the table, the entry wait model asserts that a commit
always passes, that the two intakes never commit to the die in one cycle and
that the turn is only held by an intake that is waiting for the die.

Results
-------

The figures come from one run of ``make model`` and one of ``make
model-counterexamples`` on the models as they are now, with the die's turn
in the message and entry wait models. Times are the verifier's wall-clock
time on 4 threads, liveness pass included. The whole ``make model`` took 12
minutes.

================================ =================================== ============ ======
Run                              Settings                            States       Time
================================ =================================== ============ ======
messages                         2 entries a die, 1 fault            855,725      53 s
messages_one_entry               1 entry a die, 1 fault              678,018      39 s
messages_two_faults              2 entries a die, 2 faults,          13,603,000   167 s
                                 no liveness pass
tracker                          2 entries a die, 2 faults           318,776      117 s
tracker_one_entry                1 entry a die, 2 faults             182,248      59 s
entry_wait                       1 entry a die, 1 plane-page a       1,046        0 s
                                 unit, 2 + 1 units, 1 fault
entry_wait_two_faults            as entry_wait, 2 + 2 units,         7,421        1 s
                                 2 faults
entry_wait_two_planes            2 entries, 2 plane-pages a unit,    67,275       43 s
                                 3 + 1 units, 1 fault
entry_wait_two_planes_two_faults as entry_wait_two_planes,           767,135      40 s
                                 2 faults, no liveness pass
entry_wait_four                  4 entries, 1 plane-page a unit,     39,443       15 s
                                 5 + 1 units, 1 fault
entry_wait_four_two_planes       as entry_wait_four, 2 plane-pages   813,934      46 s
                                 a unit, no liveness pass
================================ =================================== ============ ======

With two faults the liveness pass of the message model had not finished
after ten minutes on one thread, so that run checks every invariant and the
deadlock check but not liveness. The larger entry wait runs leave out the
liveness pass for the same reason. Their state search takes under a minute,
and the liveness pass of ``entry_wait_four_two_planes`` had not finished
after eight minutes. The bounds still catch a waiting intake that is never
served while an entry is free or due to it.

A run of ``messages`` with the turn left out (``DIE_TURN=0``) gives 812,799
states, the count of the first record, so the switch leaves the rest of the
model as it was.

Each counterexample run puts one rule back as it was first written. Each one
finds its error in under a second. The two ``entry_wait_first_hold`` runs
are part of ``make model``, the others of ``make model-counterexamples``.

========================== ========================= ===============================================
Run                        Rule put back             Error found
========================== ========================= ===============================================
messages_handover          finding 1                 correct plane-page refused as an order violation
tracker_handover           finding 1                 correct plane-page refused as an order violation
messages_index_range       finding 2                 faulty plane-page stored
tracker_index_range        finding 2                 faulty plane-page stored
messages_entry_wait        finding 3, 1 entry        deadlock
tracker_entry_wait         finding 3, 1 entry        deadlock
messages_unit_order        finding 4 as a check      unit stored ahead of an earlier unit
tracker_own_commit         no hold after commit      correct plane-page refused as an order violation
entry_wait_first_hold      finding 5, 1 entry        waiting lookup served
entry_wait_first_hold_four finding 5, 4 entries      waiting lookup served
entry_wait_no_turn         finding 5 without turn,   served by the second entry freed
                           2 + 2 units, 2 faults
========================== ========================= ===============================================

The ``tracker_own_commit`` run removes the intake's hold after its own
commit and finds the failure of design review finding DR-1, which shows that
the pipeline model can see it. The two ``entry_wait_first_hold`` runs keep
the sender in die order (``EARLY_HEADERS=0``), so a correct sender with one
bad CRC is enough to lock the block. Either of the two bound messages counts
for them.

Findings
--------

1. **A die handed to the other stream has its first plane-page refused.**
   The host delivers the last plane-page of unit A on die 0, and the
   read-back stream at once sends the first plane-page of unit B on die 0. B's
   lookup comes before A's commit is visible, so A is still open, B misses,
   and B is refused as an order violation although the sender followed the
   rules. No data is lost because the sender resends B, but correct traffic
   is reported as faulty. With the pipeline latencies above it happens when
   B's first header arrives one or two cycles after A's last beat. We
   propose that a lookup is held while the other intake has a plane-page of
   the same die that has passed its lookup and whose commit or drop is not
   yet visible, and that the read-back lookup waits when both intakes look
   up the same die in one cycle. This extends the existing hold to the other
   intake, costs one die compare per port and cannot deadlock, because a
   plane-page in flight only waits for its own beats and for a slot. With
   it, both models pass. It also means that no die ever has two plane-pages
   in flight, so in both models the commit's re-check never fails and the
   same-cycle commit rule never fires.

2. **An entry waiting to drain accepts a plane-page past the end of its
   unit.** The hit rule passes when the index equals next expected, and a
   complete-staged entry has next expected equal to U. A header for the same
   word line with index U (in SLC, page type 1 plane 0) therefore passes,
   and it is stored and sent as a third plane-page of an SLC unit. We
   propose that a hit passes only while the entry is open (next expected
   less than U). With that change both models pass.

3. **A miss that waits for a free entry can deadlock its own stream.** The
   rules wait on any miss with no free entry. With one entry a die
   (``TRACKER_ENTRIES`` = 16) the host opens unit A on die 0 and then sends a
   plane-page of another word line on die 0. That miss waits for a free
   entry, but the only entry is A, which only the host can complete, and the
   host is held. With more entries a die the same header waits until a
   complete-staged entry drains and is then refused. We propose that a miss
   waits only when it would otherwise pass (index 0 and no open entry in the
   group), and is refused at once in every other case.

4. **After a drop, a later unit of the same die can be programmed first.**
   A bad CRC in A's first plane-page drops it, and A's second plane-page is
   refused because A never opened. The read-back stream, which saw A
   delivered, sends unit B on die 0, and B opens and drains before A is
   resent. The order within every unit holds, but word-line order between
   units of one die does not. The rules do not promise it, so this is not a
   fault in them, but the specification must say so (see decision 1).

5. **Two intakes that wait for one full die can hold each other off for
   good.** The RTL up to commit 67c8d6a raised an intake's hold flag for
   its whole LOOKUP state, so a lookup that only waited for a free entry
   held the die too.
   A waiting intake looks up again every three cycles (CHECK and two LOOKUP
   cycles), and a search sees the other intake's flag of the cycle before.
   When both intakes wait for one die and their CHECK cycles are one or two
   cycles apart (modulo 3), every search finds the other intake in LOOKUP,
   and both wait for ever, also after entries have freed. When they are a
   multiple of three cycles apart, the two searches fall in one cycle, the
   read-back waits by the same-cycle rule and the host passes. A sender
   that keeps die order gets there after one bad CRC, as in the trace
   below. The host's unit A is dropped and the host goes on with X. Once X
   has been delivered the read-back stream may open B, and the host
   resends A when it reads the report, so both first plane-pages wait for
   the entry that X holds. The tracker pipeline model could not see this, because it holds
   a die only for a plane-page past a passing lookup, which is what finding
   1 proposed. The specification now gives each die a turn (interface
   specification, Tracker rules). A lookup that waits holds nothing, the
   first intake whose lookup of the die waits takes the die's turn, and the
   other intake's lookups of the die wait until the holder's lookup passes
   or fails. With the turn every entry wait run passes, and both bounds are
   tight (LOST_BOUND = 1 and LATE_BOUND = 2 each fail in the two-plane
   run). Without the turn, with only the hold moved to the passing result,
   the lock is gone, but a read-back stream that sends two units ahead of
   die order overtakes a waiting host twice, so the wait is no longer
   bounded by the entries that free (run ``entry_wait_no_turn``).

   The trace is from ``entry_wait_first_hold`` run on one thread
   (``FIRST_HOLD=1 DIE_TURN=0 EARLY_HEADERS=0``, 286 states). It has one
   entry a die (``TRACKER_ENTRIES`` = 16), one plane, SLC and 4 KB pages,
   so a unit is one plane-page of one sector. A is WL 0x010 and X is WL 0x020 from the
   host, and B is WL 0x030 from the read-back stream, all on die 0.
   ``ch0_ready`` is low until cycle 16 and ``st_ready`` stays high. The
   states are the intakes' states during the cycle.

   .. list-table::
      :header-rows: 1
      :widths: 6 30 30 34

      * - cycle
        - host intake
        - read-back intake
        - tracker and channel 0
      * - 1
        - IDLE, first header of A
        - IDLE
        - die 0 empty
      * - 2
        - CHECK, key A
        -
        -
      * - 3
        - LOOKUP
        -
        - search A: no entry, entry free, pass
      * - 4
        - LOOKUP, result pass
        -
        -
      * - 5
        - CLAIM, slot granted
        -
        -
      * - 6
        - FILL, last beat of A with a bad CRC, CRC error report, slot
          released
        -
        -
      * - 7
        - IDLE, first header of X
        -
        -
      * - 8 to 10
        - CHECK and LOOKUP, result pass
        -
        - search X: pass
      * - 11 to 12
        - CLAIM, FILL, last beat of X with a good CRC
        -
        -
      * - 13
        - COMMIT, commit key
        -
        -
      * - 14
        - RESOLVE
        -
        - X's commit takes the only entry
      * - 15
        - RESOLVE, result, X joins the channel queue
        - IDLE, first header of B
        - the sender reads A's CRC error report
      * - 16
        - IDLE, resent first header of A
        - CHECK, key B
        - ``ch0_ready`` high, X leaves the channel
      * - 17
        - CHECK, key A
        - LOOKUP
        - search B: no entry free and none open, wait. X's completion
          frees the entry at the end of the cycle.
      * - 18
        - LOOKUP
        - LOOKUP, result wait
        - search A: the entry is free, but the read-back flag of cycle 17
          is up, wait
      * - 19
        - LOOKUP, result wait
        - CHECK, key B
        -
      * - 20
        - CHECK, key A
        - LOOKUP
        - search B: the host flag of cycle 19 is up, wait
      * - 21
        - LOOKUP
        - LOOKUP, result wait
        - search A: the read-back flag of cycle 20 is up, wait. The host
          has lost two lookups with the entry free, and the bound fails.
      * - 22 on
        - as from cycle 19, every three cycles
        - as from cycle 19
        - entry free, ``hw_ready`` and ``rb_ready`` low, no report

Decisions for the specification
-------------------------------

1. The block keeps plane-page order within a unit and gives each die's units
   in commit order. After a dropped plane-page, a later unit of the same die
   that the sender has already sent can be stored first. A sender that needs
   word-line order across units must wait for a unit's unit-complete report
   before it sends the die's next unit.
2. The sender contract is the one under "What the models check". A die can
   move to the other stream as soon as the last plane-page of its open unit
   has been delivered.
3. A status report names the plane-page by die, word line, mode and index.
   It needs no attempt number, because a plane-page is only resent after its
   report, so at most one report for it is outstanding. The model asserts
   this and it held in every run.
4. A bad CRC releases the slot once the plane-page's remaining sectors have
   been counted out.
5. A plane-page that has passed its lookup and waits for a slot counts as in
   flight for a configuration packet. All three answers are given at the
   same point, once neither intake has a plane-page in flight. An invalid
   packet is answered refused, otherwise any open or staged unit gives busy,
   otherwise the packet is applied. We checked this reading by running the
   message model once by hand, and it passed (812,799 states). ``make
   model`` keeps the other reading, in which only an open unit gives busy
   and the packet is applied once the tracker is empty and no slot is owned.
6. A configuration is applied only on an empty tracker with no slot owned,
   so an entry's settings always equal the global ones. The specification
   can keep per-entry settings as a safeguard or drop them.
7. Under finding 1 the commit's re-check and the same-cycle commit rule are
   never reached by any sender. The specification now says that a commit
   always passes, and the RTL has no outcome for a refused commit. The
   message and entry wait models assert that a commit passes, and the entry
   wait model that the two intakes never commit to one die in one cycle.
8. A faulty plane-page that looks like correct traffic opens a unit that
   holds its entry until the sender completes it, and there is no timeout.
9. With the status stream's ready low, a full queue holds completions and
   intake reports. The models show no deadlock with queue depths of one and
   two as long as the status stream is read eventually.

Test cases
----------

Unless a case says otherwise, the block is configured for 2 planes per die
and 8 KB pages (two sectors a plane-page), with ``TRACKER_ENTRIES`` = 64,
every CRC good and every channel ready high. Dies 0 and 1 are on channel 0.
Word lines are written as WL 0x010 and so on, and an SLC plane-page is named
by its plane.

1. **Die hand-over between streams** (finding 1). The host sends SLC WL
   0x010 on die 0, plane 0 and then plane 1 at full rate. The read-back
   stream sends SLC WL 0x020 on die 0, plane 0 and then plane 1, with the
   first header of its plane 0 valid k cycles after the host's last beat of
   plane 1. There is one run for each k from 1 to 8. Expected: no drop or
   order-violation report, channel 0 carries 0x010 planes 0 and 1 and then
   0x020 planes 0 and 1, and two unit-complete reports arrive. Repeat with
   the read-back stream sending a TLC unit (lower page of plane 0 first).
   Under the first wording of the rules, k = 1 and 2 give an order-violation
   report for 0x020 plane 0.

2. **Index past the unit** (finding 2). Hold ``ch0_ready`` low. The host
   sends SLC WL 0x010 on die 0, planes 0 and 1, and then one SLC plane-page
   for WL 0x010 on die 0 with page type 1 and plane 0. Then ``ch0_ready`` is
   released. Expected: one order-violation report for the third plane-page,
   both of its sectors consumed, channel 0 carries exactly 0x010 planes 0
   and 1, one unit-complete report arrives, and at the end the tracker is
   empty and no slot is owned. Repeat with the third plane-page sent by the
   read-back stream (expected: the same report).

3. **Wait for an entry behind the stream's own unit** (finding 3). With
   ``TRACKER_ENTRIES`` = 16, the host sends SLC WL 0x010 on die 0 plane 0,
   then one SLC plane-page of WL 0x020 on die 0 plane 1, then WL 0x010 plane
   1. Expected: an order-violation report for the WL 0x020 plane-page,
   whose beats are consumed without waiting, then 0x010 plane 1 is accepted
   and unit 0x010 completes. Under the first wording ``hw_ready`` stays low
   for good. Repeat with
   ``TRACKER_ENTRIES`` = 32, first sending SLC WL 0x030 on die 0 (planes 0
   and 1) and pulling ``ch0_ready`` low in the middle of the drain of its
   plane 1, so that die 0 holds 0x030 waiting to drain and 0x010 open. The
   report for the WL 0x020 plane-page must come without waiting for
   ``ch0_ready``. Under the first wording it waits until ``ch0_ready`` is
   released.

4. **Unit overtaken after a drop** (finding 4, decision 1). The host sends
   SLC WL 0x010 on die 0 plane 0 with a bad CRC in sector 0, then plane 1.
   Right after the host's last beat of plane 1, the read-back stream sends
   SLC WL 0x020 on die 0, planes 0 and 1. After the reports, the host resends
   0x010 planes 0 and 1. Expected: a CRC drop report for 0x010 plane 0, an
   order-violation report for 0x010 plane 1, channel 0 carries 0x020 planes
   0 and 1 and then 0x010 planes 0 and 1, and two unit-complete reports
   arrive.

5. **Plane 0 then plane 1 at full rate** (design review finding DR-1). The
   host sends SLC WL 0x010 on die 0, plane 1's first header in the cycle
   after plane 0's last beat. Do the same on the read-back stream with a TLC
   fold unit of six plane-pages sent back to back. Expected: no
   order-violation report, and each unit drains in index order.

6. **Fold commit beside a completion.** The read-back stream sends a TLC fold
   unit on die 0 back to back, and ``ch0_ready`` is held low and released so
   that the completion of index i - 1 falls in the cycle of the commit of
   index i, and in the cycle before and the cycle after it (one run each,
   for i = 1 and i = 5). Expected: all six
   plane-pages drain once in index order and one unit-complete report
   arrives.

7. **Both streams open the same die together.** Both streams present the
   first header of an SLC unit on die 0 (host WL 0x010, read-back WL 0x020)
   in the same cycle. Expected: the host's unit is accepted, the read-back
   plane-page is held until the host's commit is visible and then refused
   with one order-violation report, and after the host's unit completes the
   resent read-back unit is accepted.

8. **Two intakes wait for one full die** (finding 5). With
   ``TRACKER_ENTRIES`` = 16, configure 1 plane and 4 KB pages and hold
   ``ch0_ready`` low. The host sends SLC WL 0x010 on die 0 with a bad CRC in
   its trailer, then WL 0x020 on die 0. Once WL 0x020 is committed, the
   read-back stream sends the first header of WL 0x030 on die 0, and k
   cycles later the host resends WL 0x010. Raise ``ch0_ready`` once both
   headers have been taken. There is one run for each k from 0 to 5.
   Expected: a CRC error report for WL 0x010, then unit-complete reports
   for WL 0x020 and for both waiting units. The unit whose lookup waited
   first goes first, which is the host at k = 0, where both first wait in
   one cycle, and the read-back unit for every other k. Under the first
   hold rule ``hw_ready`` and ``rb_ready`` stay low for good after the WL
   0x020 report for k = 1, 2, 4 and 5. A simulation of this sequence on the
   RTL of commit 67c8d6a (first rule) and of commits 7a32294 and 3af007b
   (die turn) gave exactly these outcomes. Repeat at ``TRACKER_ENTRIES`` =
   64. There die 0 fills
   only when two of its units have left the channel and their completions
   wait in the sequencer behind a full status queue (``st_ready`` low), and
   two more units are staged behind ``ch0_ready`` low.
