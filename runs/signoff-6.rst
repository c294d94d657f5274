Closing sign-off on the third layout pass
=========================================

Run signoff-6 is make signoff SIGNOFF_FLAGS=--record from a clean checkout at commit 7e5bbfe, whose make first built layout final-7 (runs/final-7.rst) from the committed files and then ran the sign-off on the power virus, started at 07:39 and finished after about 8,100 s. The run wrote runs/signoff.csv. To fit the session, the other two steps of make signoff ran beside it with the same commands, from the same checkout and on the same layout: the sustained workload's power and drop (signoff-6w, into its own output folder) and the project's own checks. make itself was then stopped while the virus step ran on, so that it would not repeat them. runs/excerpts holds the three consoles (signoff-6.txt, signoff-6w.txt, signoff-6-own.txt).

Verdict: SIGNOFF PASS at pag, 29 checks passed; frozen, antenna, levels, faults and record not applicable (record: 23 figures written, nothing to compare against yet). The project's own checks pass but one: the virus-to-workload ratio of 1.21 against 1.3 (run virus-ratio-2). So the block is not signed off.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-4 (final-5)
     - signoff-6 (final-7)
   * - slack, every mode and corner
     - 54 of 54; setup +11.7 ps, hold +6.6 ps
     - 54 of 54; setup +19.2 ps (SS), hold +6.6 ps (FF)
   * - electrical
     - FAIL: 73 pins over the 320 ps slew limit on the test_mode tree, worst 523 ps
     - 19 of 19 pass
   * - routing
     - FAIL: 4 router markers at u_bank[5]'s pin edge
     - 6 of 6 pass, no marker
   * - record
     - FAIL: no runs/signoff.csv
     - 23 figures written
   * - clocks
     - latency 272.9 ps, skew 30.4 ps at SS
     - latency 286.4 ps, skew 31.9 ps, port skew 13.9 ps at SS
   * - ir, virus
     - 1.59% (VDD), 1.52% (VSS)
     - 1.48% (VDD, 10.3 mV), 1.54% (VSS, 10.8 mV)
   * - ir, sustained workload
     - 1.57%
     - 1.47% (10.3 mV)
   * - power, virus and workload
     - 180.6 and 175.5 mW
     - 171.5 and 166.3 mW (141.5 mW of each the macros')
   * - gatesim with BIST on the final netlist
     - 20 of 20
     - 24 of 24
   * - bench, coverage, mutants
     - 14 of 14; 99.0%, 99.0%; 90%, 80%
     - 16 of 16; lines 99.6%, branches 99.0%; 90%, 85%
   * - die area goal (at most 80,761 um2)
     - 80,760 um2
     - 79,551 um2

Every other check (lock, rebuilt, size, structure, design, equiv, placement, lvs, rtl, drc, crossings, grid, macros, parasitics, corners, exceptions, constrained, sdc, goals) passes as in signoff-4. The drc check judged 168 of the die's 840 windows and did not judge 216,725 markers in 17 rules that stock blocks break too. The drop and power figures are estimates, since they rest on the kit's abstract SRAM models.

The routing check first reported markers in two tiles (M3 and M5 spacing and end-of-line markers at tile edges, for example on net _02916_ at 40.56, 3.64 um) and then checked each again in smaller windows, after which it passed with none. The router's own check of the same layout had found none.

Own checks (signoff-6-own.txt): the clock report measures every one of the 18,692 clk sinks in func, shift and mbist alike, with 317.5 ps of insertion and 29.6 ps of skew at SS; SLVT share 8.8%; no unknown control output in 1,000 cycles after reset; all 48 scan chains shift (18,800 flops); each check fails on its bad input as it should. The virus ratio fails, at 1.21 (29.98 against 24.78 mW of standard-cell power).

What was not run: make signoff's own workload step and own-checks step (their commands ran beside it instead, as above); make views on this layout is recorded with the integration notes; no release run.
