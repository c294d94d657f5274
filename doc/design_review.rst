Design review
=============

The plan was reviewed before design work against the requirements by reviewers who had no part in it: one for ordinary operation, one for limits, errors and mode changes, one for the budgets. A second reading of the plan added the four cases R2-1 to R2-4. The change of the second RTL freeze (the tracker's die turn and the framing of sectors by count) had the same review, given only the requirements, the plan and the change, which gave CR-1 to CR-5. The clock gates of the third freeze (the SRAM clocks, the bank control, the tracker's lookup results, the intakes' pin and CRC registers and the sequencer's plane-page identity) were reviewed by one reviewer given only the requirements and the change, which gave CR-6 to CR-10. The reviewer worked each case in a short simulation of the modules before and after the change. Each row gives the failing case, the fix taken into the specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - Plane 1 of a unit follows plane 0 on the same stream at full rate. Its header is looked up before plane 0's commit is written, so it is judged out of order and every multi-plane unit fails.
     - serious
     - The intake holds the first header of its next plane-page until its previous commit is visible. Order is checked against the entry's next expected index.
     - ``test=workload`` (back-to-back multi-plane units and folds, no order error); tracker pipeline model
   * - DR-2
     - A header bit flips. The header allocates an entry before its CRC is known, the CRC fails, and the die stays blocked by an empty entry.
     - serious
     - The CRC covers the header. Lookups change nothing; allocation and staged bits are committed after the last sector's good CRC. A bad CRC drops the whole plane-page and frees its slot.
     - ``test=errors`` (bad CRC in header and data of the first, middle and last sector; idle afterwards; the resend goes out)
   * - DR-3
     - Both streams deliver the same plane-page of one word line, in one cycle or 300 cycles apart. Both pass and the die is loaded twice.
     - serious
     - Each entry records its owner and next expected index. A passing lookup holds the die until its commit, so the other stream's lookup of the die waits and then finds the entry owned by the other stream; a plane-page from the stream that does not own the unit is an order error.
     - ``test=errors`` (both streams on one tag, same cycle and apart); message model (ownership)
   * - DR-4
     - A configuration packet ends while a read-back header opens a unit. The idle check passes, the setting changes under an open unit, which never completes.
     - serious
     - From the packet's last beat both intakes hold new headers; the setting is applied only with nothing in flight, the tracker empty, no slot owned and room in the status queue. Entries keep the settings that they were opened under.
     - ``test=config`` (packets against a read-back header in each surrounding cycle); make test-config-boundary (a read-back header taken before the packet's last beat that still waits behind a plane-page's end or a report)
   * - DR-5
     - A core reset in mid-traffic: gated entry groups get no clock edge, so stale valid bits survive, and after power-up gated flops stay unknown.
     - serious
     - Every clock gate's enable includes the synchronized reset and BIST activity.
     - ``test=resets`` (reset in mid-traffic from a random start); four-state run of the final netlist with no unknown control output after reset (``make xprop``, own checks of ``make signoff``)
   * - DR-6
     - A BIST start during traffic overwrites staged banks while channels drain them with a valid regenerated CRC; a core reset alone restarts BIST mid-traffic; polling drops the request early.
     - serious
     - BIST starts only on an idle block, on a rising edge of the synchronized request seen after the core's reset. Readies and channel valids are low while BIST owns the banks. Control is taken only at Update-DR with start set and no run active; done is sticky.
     - ``test=bist`` (start in mid-traffic refused, core reset during a run, polling during a run, pass read through the TAP); the same run on the final netlist in the sign-off's gate-level simulation (passes in run signoff-2)
   * - DR-7
     - An 8 KB page size leaves a slot waiting for a sector that never comes, or sends half stale beats.
     - serious
     - Page sizes are 4, 8 and 16 KB only (1, 2 or 4 sectors of 1,024 beats); other values are refused.
     - ``test=config`` (each page size and plane count with traffic, a refused setting)
   * - DR-8
     - A 12-plane-page fold on one channel holds three slots, so three other channels idle after each drain.
     - serious
     - At most two slots for each channel; a stream waits for a channel at its cap; freed slots go to waiting streams in turn.
     - ``test=workload`` (that traffic mix; channel utilization printed)
   * - DR-9
     - M8 parallel to the rails and M9 straps only under the bumps leave whole channels unfed, with 3% to 13% rail drop at the virus current.
     - serious
     - M9 straps of both nets at 20 um or less over every cell area, M8 collectors under the bump rows, via stacks at every same-net rail crossing, bumps as pad-sized pins on M9.
     - sign-off grid and ir checks on the virus run and on the sustained workload (``make signoff``); the drop estimate in the plan and runs estimates-1 (grid-1)
   * - DR-10
     - Pin channels of 12 um get no taps, and must also hold 7,000 to 17,000 hold cells on the macro inputs.
     - serious
     - Channels of 14 to 15 um with no row halo on the channel side; hold cells in the cell estimate; outline sized from the first synthesis.
     - early sign-off tap rule on the placed DEF (run early-1, in CI); floorplan check in CI; cell counts at synthesis and after hold repair (runs cts-3 and route-3)
   * - DR-11
     - A full routing blockage over the keep-out cuts the M8 and M9 mesh next to the worst-drop corner.
     - minor
     - Placement blockage and M1 to M7 signal blockage only; M8 and M9 straps cross the keep-out.
     - floorplan check in CI; ir map near the corner
   * - DR-12
     - Port budgets counted from the mean clock arrival leave about 320 ps west and 250 ps east inside the block, not 370 and 300.
     - minor
     - Figures corrected; each chN_ready gets a short fan-out tree.
     - port paths at the slow corner after the clock tree (runs cts-3, route-3: the chN_ready paths are the block's worst, see the README)
   * - DR-13
     - The tracker's longest path (key, compare, table-wide miss, allocation) is about 620 ps in LVT at 64 entries.
     - minor
     - Entries grouped by die; hit, miss and allocation stay within the group; SLVT goes to this loop first.
     - placed timing at the slow corner at 80 entries (run place-3, +15.1 ps; no tracker path among the worst after the clock tree)
   * - DR-14
     - Case analysis on the BIST select hides its switching and its fan-out to about 3,450 muxes.
     - minor
     - The select is a register in each wrapper and never held by case analysis; ``mbist`` holds only the stream inputs idle.
     - timing in ``func`` and ``mbist``; BIST run on the final netlist
   * - DR-15
     - A ready output from a synchronously reset flop accepts a beat at the edge where reset starts, and the beat is lost.
     - minor
     - Each ready is gated by the synchronized reset.
     - ``test=resets`` (a transfer offered as reset asserts and in the first cycle after it ends)
   * - DR-16
     - An early read of sector 0 before the last CRC puts beats on the channel that cannot be taken back; the latency budget missed one stage.
     - minor
     - No read before the CRC result; budget 12 cycles plus 1 of margin.
     - latency figure of ``test=workload`` (at most 13)
   * - DR-17
     - The BIST and bank wrapper estimate of 10,000 cells was low.
     - minor
     - Estimate raised to 12,000.
     - cell count by module at first synthesis
   * - R2-1
     - After a bad CRC on plane 1 of unit A, the sender's unit B plane 0 on the same die misses in the tracker and commits, so the die gets B's data inside A's multi-plane load.
     - serious
     - A new tag is an order error while the die holds an open unit. Since the second freeze a commit always passes, because the hand-over hold keeps the other intake off the die from a passing lookup to its commit.
     - ``test=errors`` (B refused until A's plane 1 is resent and committed)
   * - R2-2
     - A core reset during BIST leaves the TCK side waiting forever for an acknowledge, since the core ignores a request that was high across its reset.
     - serious
     - A core leaving reset with the request high acknowledges at once with aborted set and does not run; the TCK side completes its handshake.
     - ``test=bist`` (core reset during a run, aborted read, a new run passes)
   * - R2-3
     - The reset synchronizer's asynchronous clear drops ready at any point in the cycle, inside the setup window of the fabric that is not in reset.
     - serious
     - Reset assertion is synchronized too, by plain flops; readies, valids, clock-gate enables and register resets follow the synchronized reset, and the minimum length allows for the added cycles.
     - ``test=resets``; sign-off timing of the reset paths
   * - R2-4
     - After a mid-page CRC error the block and the sender can disagree on where the resent plane-page starts, so sectors are stored rotated.
     - serious
     - The intake consumes the dropped plane-page's remaining sectors, the resend starts at the next plane-page boundary, and each header's sector number is checked.
     - ``test=errors`` (error in sector 1 of 4, then the resend; a sector number out of place)
   * - CR-1
     - Two streams open new 4-plane units on one full die. The host takes the turn and its first commit leaves its unit open, so the read-back's next lookup finds an open unit and fails, although the specification promised it the next free entry within the bound.
     - serious
     - The specification states that the turn and its bound apply only where the first commit leaves no unit of the die open; otherwise the other stream's plane-page breaks the one-stream rule and is an order error, and its lookup gives up the turn. The RTL already did so.
     - ``make bench16``, ``test=turn`` at 16 entries (a 4-plane unit against a second unit on a full die: the refusal comes after the host's first commit, the host's unit completes); at 64 entries a die with an open unit cannot fill, since the unit's last plane-page waits for a slot
   * - CR-2
     - At 8 or 16 KB a stray beat, a resend that starts at sector 1 to 3, or a 259-beat sector leaves a sector header with a number other than 0 where a first header is due; the intake dropped a whole plane-page's sectors from there, ran into the next plane-page, and refused every later one.
     - serious
     - Such a header drops only the n - k sectors left in its plane-page, so the next sector-0 header starts a plane-page (interface specification, Status stream).
     - ``test=errors`` (stray beat at 8 KB, resends from sector 1 at 8 KB and from sector 2 at 16 KB, a 259-beat sector at 16 KB: every report, and the two plane-pages after the fault staged and sent)
   * - CR-3
     - The wait bound named internal events, one cycle apart in two readings, so no testbench at the ports could check it.
     - minor
     - The bound is given at the ports, from the channel's last beat, the unit-complete word and the other stream's last or failing beat, each with a two-cycle spread from the retry.
     - ``test=turn`` (the counts from the other stream's commit and drop on all 16 dies); ``make bench16`` (the counts from a free)
   * - CR-4
     - Two sentences did not match the RTL: the holder of the turn is not always the next to allocate, and of two streams on one tag the other waits, not passes, when the die is full.
     - minor
     - Both sentences corrected.
     - ``test=turn`` (the first waiter goes first; of two first waits in one cycle the host's)
   * - CR-5
     - The plan still gave 80 entries, and the frozen outline would have started at 57.1% at 64 entries.
     - minor
     - The plan records the 64-entry decision, and the outline is derived again from the second freeze and fixed in the floorplan stage, which stops a netlist over 58% of its core.
     - floorplan stage (stopped the first figures at 58.95%); ``make check-floorplan`` in CI
   * - CR-6
     - A first header waits in the host intake's pin register when a BIST run starts (the intake counts as between plane-pages). With BIST in the pin register's gate enable, the register loads the next beat, which the sender holds on the port, in every BIST cycle; after the run the header is lost and the plane-page is reported as a format error, or its CRC fails. The CRC register is clocked through BIST in the same way.
     - serious
     - The pin register's gate is enabled by an accepted beat or reset, and the CRC's by a beat leaving the pin register or reset; neither takes BIST activity (Plan, clocks, resets and modes).
     - ``make test-bist-pause`` (a header accepted at offsets around a BIST start, then the plane-page checked at its channel port); it fails with BIST in the pin register's enable
   * - CR-7
     - With BIST in the enable, the sequencer's plane-page identity and read length load the next queued plane-page's fields while BIST pauses a plane-page in progress, so the rest of that plane-page is read from the wrong slot and framed at the wrong length.
     - serious
     - The identity gate is enabled by no plane-page in progress or reset, and takes no BIST activity. A run starts only when the sequencer is idle (interface specification, memory BIST), so the ports cannot reach this case, and no test covers it.
     - none at the ports; the fix is in the RTL of the third freeze
   * - CR-8
     - A reset of one cycle during a tracker lookup leaves the die group's lookup results (pass, entry, size) set with the group clock stopped, and the OR of the groups then corrupts later results.
     - minor
     - None needed: the results clear at the second edge of the internal reset, and the specification's minimum reset of 8 clk cycles gives the internal reset at least 7 edges through the two-flop synchronizer (interface specification, resets).
     - ``test=resets`` (resets at the minimum length in mid-traffic, then traffic checked)
   * - CR-9
     - The comment on the bank control gate said that every gated register loads its own value while the bank is idle, which the expected-bit stages do not.
     - minor
     - Comment corrected.
     - none needed
   * - CR-10
     - The intakes' pin register gate is enabled from in_valid, which arrives 320 ps into the cycle and must settle at the gate ahead of the clock at the flops.
     - minor
     - The path is timed as a clock-gating check; its slack is read in every mode and corner.
     - sign-off timing (run power-recovery-1 gives the gate's slack)
