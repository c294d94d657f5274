Release 1.1
===========

Release 1.1 is commit d1059e3. Its design and layout are those of commit 448083c (third RTL freeze, layout final-9, run power-recovery-1), and d1059e3 adds the sign-off record that make signoff wrote in the release run. The release run consists of the three steps that a release asks for:

1. ``make signoff SIGNOFF_FLAGS="--record -j 14"`` in a new clone of commit dd31b6e, whose build folder was a link to a new, empty folder. It built the layout from the committed files, ran the sign-off on the power virus (writing runs/signoff.csv), then the power and drop on the sustained workload, and then the project's own checks.
2. ``make views`` in the same checkout, once the layout was built.
3. ``signoff run signoff/pag.toml --release -j 10 --out build/signoff/release``, in a new clone of d1059e3 (dd31b6e with the new runs/signoff.csv committed) beside the project's locked files, whose build folder was a link to the first checkout's.

The first checkout did not stand beside the locked files, so its sign-off found no lock to compare and marked the lock check not applicable. The third step ran in a second checkout for that reason, and so that the record it compares with is a committed one. It read the layout that step 1 built and wrote its reports to a folder of its own beside step 1's. Times below are UTC on 2026-12-26.

Verdict
-------

Sign-off passes: ``SIGNOFF PASS pag-virus: 30 passed`` in the release run with the release bars (report.json has release true and nothing not run), the lock check among them (3 of 3: the locked files, limits and pending list) and the record check (25 of 25 against the committed runs/signoff.csv). make signoff's virus step passes too, with 28 checks, and its workload step passes its power and drop checks. The project's own checks pass except one: the virus-to-workload ratio of standard-cell power is 1.29 against the 1.3 that the specification asks. That requirement is not met, so release 1.1 is **not signed off** against its specification.

As in release 1.0, the ratio is not one of sign-off's checks, and its row in signoff/pending has a key of the project's own, so the release bars do not count it as open. The row stays in signoff/pending, and the README and the integration notes list it as open.

What ran
--------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - layout (make signoff's first step, the whole flow from synthesis to GDS)
     - 07:32 to 08:09 (37 min)
     - the final DEF is byte for byte that of layout final-9 (MD5 97a7d69a), so every layout figure of final-9 (runs/runs.csv) holds for the release
   * - sign-off on the power virus (make signoff, with --record)
     - 08:09 to 09:47 (5,843 s)
     - SIGNOFF PASS, 28 checks passed; lock, frozen, antenna, levels and faults not applicable, and the record written to runs/signoff.csv rather than compared. Every item of its report equals that of signoff-9 but the report folder's path in five texts; of the figures, only the RTL bench's simulation time differs (runs/excerpts/release-1.1-make.txt)
   * - make views
     - 08:23 to 08:33 (581 s), beside the virus step
     - every view written and read back (runs/excerpts/release-1.1-views.txt)
   * - release sign-off (signoff run --release, second checkout)
     - 09:47 to 11:44 (6,964 s)
     - SIGNOFF PASS, 30 checks passed; frozen, antenna, levels and faults not applicable (runs/excerpts/release-1.1.txt). Its items equal those of make signoff's virus step but the lock and record, which it judged, and the report folder's path
   * - power and drop on the sustained workload (make signoff)
     - 09:47 to 10:21 (2,001 s), beside the release sign-off
     - power 4 of 4 and ir 2 of 2 passed (SIGNOFF PARTIAL, as --only power,ir makes it); 70.6 mW in all. Every item of its report equals that of signoff-9w
   * - the project's own checks (make signoff, with -k)
     - 10:21 to 10:33
     - the clock report in func, shift and mbist (all 18,690 clk sinks; 329.2 ps of insertion and 51.7 ps of skew at SS, 252.1 and 40.2 at TT, 210.3 and 33.7 at FF), the SLVT share (10.0%), the four-state reset run (no unknown control output in 1,000 cycles) and the scan shift (48 chains, 18,798 flops) pass. The virus ratio fails: 26.27 against 20.40 mW of standard-cell power, 1.29. The tests of the seven checks then ran and each check failed on its bad input as it should. make exited with status 2, from the virus ratio alone

Release 1.0 stays buildable
---------------------------

Beside step 1, a new clone of release 1.0's commit bc2b310 with an empty build folder ran ``make flow`` (at a lower priority) from 07:32 to 08:12. It exited 0 after 39.5 min, and its final DEF is byte for byte that of final-7 (MD5 05c9cb56), the layout of release 1.0, with the router's setup slack of +19.5 ps and hold slack of +6.7 ps. Nothing else of release 1.0 was run again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - slack, every mode and corner
     - 54 of 54; setup +19.2 ps (func, SS), hold +6.6 ps (func, FF)
     - 54 of 54; setup +15.9 ps (func, SS), hold +7.3 ps (func, FF)
   * - clocks
     - latency 286.4 ps, skew 31.9 ps, port skew 13.9 ps
     - latency 292.6 ps, skew 36.6 ps, port skew 16.3 ps
   * - electrical, routing, drc, lvs
     - 19 of 19; 6 of 6; 3 of 3; 7 of 7
     - 19 of 19; 6 of 6; 3 of 3; 7 of 7
   * - power and drop, power virus
     - 171.5 mW (whole run); drop 1.54% on the worst rail, limit 2.4%
     - 76.7 mW over the virus's window, 26.27 of it standard cells; drop 0.87% (6.1 mV)
   * - power and drop, sustained workload
     - 166.3 mW (whole run); drop 1.47%
     - 70.6 mW over the workload's window, 20.40 of it standard cells; drop 0.84% (5.9 mV)
   * - virus to workload standard-cell power (own check, at least 1.3)
     - 1.21: fails
     - 1.29: fails
   * - gatesim with BIST on the final netlist; equiv; rtl
     - 24 of 24; 6 of 6; 7 of 7
     - 24 of 24; 6 of 6; 7 of 7
   * - bench, coverage, mutants
     - 16 of 16; lines 99.6%, branches 99.0%; 90% and 85%
     - 16 of 16; lines 99.57%, branches 99.01%; 90% (27 of 30) and 80% (16 of 20)
   * - die and cell area; placed cells
     - 79,551 um2; 13,186 um2; 84,558
     - 79,551 um2; 13,055 um2; 83,616
   * - goals, record, lock, rebuilt
     - 3 of 3; 25 of 25; 2 of 2; 1 of 1
     - 3 of 3; 25 of 25; 3 of 3; 1 of 1

Release 1.0's power was taken over the whole runs. Over the same windows as release 1.1 its layout draws 171.7 mW under the virus, with 30.21 mW of standard cells, and 24.98 mW of standard cells on the workload (run power-window-1). Against that, release 1.1's workload draws 18.3% less standard-cell power (target at least 15%) and the virus's total power is lower, so both power targets of release 1.1 are met. The drop and power figures are estimates, since they rest on the kit's abstract SRAM models.

What failed or was not run
--------------------------

- Failed: the virus-to-workload ratio, 1.29 against at least 1.3, after four attempts (runs virus-ratio-2 and power-recovery-1, signoff/pending). The block is therefore not signed off against its specification.
- Lower than release 1.0: the control-mutant score, 80% against 85% (limit 70%). The new survivor, mutant 97, is the reset value of a tracker group's completion flag; by reasoning, not by a proof, no port sees it (README, Closed and open).
- Not applicable in sign-off: frozen (nothing frozen), antenna (the kit has no antenna rules), levels (no hardened block inside), faults (no project fault listed); in step 1 also the lock (no locked files beside that checkout) and the record (written, not compared).
- Not as asked: make views and the release sign-off ran beside make signoff rather than after it, and the release sign-off in a second checkout (above). Both read only the finished layout, which make signoff did not change after 08:09.
- CI was not part of the release run. It passed from a fresh clone of the release commit d1059e3 with an empty HOME, beside the release sign-off (run ci-route-6, 10:55 to 11:46, runs/excerpts/ci-route-6.txt), and its layout was final-9 byte for byte.
