Protocol model
==============

The die-order, slot and tracker rules are the block's protocol, so we
model-checked them with Murphi before the tracker and sequencer RTL was
written. There are two models in ``model/``. ``messages.m`` runs the
protocol one message at a time: headers, sectors, commits, channel drains
and status reports, each an atomic step in any order. ``tracker.m`` runs the
tracker pipeline one clock cycle at a time, with the lookup, commit and
completion ports as registered stages. Both are checked with rumur (Debian
package ``rumur``, version 2025.02.02), which turns a model into a C
program that we compile with ``cc -O2 -mcx16`` and run on 4 threads.

``make model`` runs both models with the rules as proposed below and fails
if a run finds an error or takes longer than five minutes.
``make model-counterexamples`` switches each rule change back to the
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
is feeding.

The checks are the same in both models.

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
settings.

Results
-------

All runs were made with ``make model`` and ``make model-counterexamples``.
Times are the verifier's wall-clock time on 4 threads, liveness pass
included.

============================== ================================= ============ ======
Run                            Settings                          States       Time
============================== ================================= ============ ======
messages                       2 entries a die, 1 fault          812,799      41 s
messages_one_entry             1 entry a die, 1 fault            633,857      33 s
messages_two_faults            2 entries a die, 2 faults,        12,770,169   124 s
                               no liveness pass
tracker                        2 entries a die, 2 faults         318,776      90 s
tracker_one_entry              1 entry a die, 2 faults           182,248      54 s
============================== ================================= ============ ======

With two faults the liveness pass of the message model had not finished
after ten minutes on one thread, so that run checks every invariant and the
deadlock check but not liveness.

Each counterexample run puts one rule back as it was first written. Each one
finds its error in under a second.

====================== ====================== ===============================================
Run                    Rule put back          Error found
====================== ====================== ===============================================
messages_handover      finding 1              correct plane-page refused as an order violation
tracker_handover       finding 1              correct plane-page refused as an order violation
messages_index_range   finding 2              faulty plane-page stored
tracker_index_range    finding 2              faulty plane-page stored
messages_entry_wait    finding 3, 1 entry     deadlock
tracker_entry_wait     finding 3, 1 entry     deadlock
messages_unit_order    finding 4 as a check   unit stored ahead of an earlier unit
tracker_own_commit     no hold after commit   correct plane-page refused as an order violation
====================== ====================== ===============================================

The last run removes the intake's hold after its own commit and finds the
failure of design review finding DR-1, which shows that the pipeline model
can see it.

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
   packet is answered refused, otherwise any open unit gives busy, otherwise
   the packet is applied once the tracker is empty and no slot is owned. We
   also ran the message model once by hand with busy given for units that
   are only waiting to drain, and it passed as well (812,799 states), so
   either reading is safe.
6. A configuration is applied only on an empty tracker with no slot owned,
   so an entry's settings always equal the global ones. The specification
   can keep per-entry settings as a safeguard or drop them.
7. Under finding 1 the commit's re-check and the same-cycle commit rule are
   never reached by any sender. The specification should say whether the
   RTL keeps them as a safeguard. If it does, coverage will show them unhit.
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
