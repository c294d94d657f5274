Sign-off against the second freeze's die-area goal
==================================================

The locked limits changed after release 1.0: the die-area goal is now at most 79,551 um2, the fixed outline of the second RTL freeze (344.196 x 231.12 um), where it was 80,761 um2 before. Run signoff-7 checks layout final-7 against the new limits. It is ``signoff run signoff/pag.toml -j 6`` at commit ddd4822, from 21:25:45 to 23:33:43 UTC (7,678 s), on the project's build folder, whose final DEF has the same MD5 sum (05c9cb56) as final-7's and release 1.0's; CI run ci-route-3 ran beside it. runs/excerpts/signoff-7.txt holds the console.

Verdict: ``SIGNOFF PASS pag-virus: 30 passed``; frozen, antenna, levels and faults not applicable. The goals check passes 3 of 3, with the die at 79,551 um2 (79,550.58 um2 from the outline's sides), and the record check passes 25 of 25 against runs/signoff.csv.

Of the report's 130 figures, all equal those of release 1.0's release run (setup +19.2 ps, hold +6.6 ps, clock latency 286.4 ps and skew 31.9 ps at SS, drop 1.54% at 171.5 mW) but the bench's simulation time and one other: the control-mutant score is 90% (18 of 20), because the proof of mutant 102 (an extra term of a tracker group's clock enable) came out equivalent, as in release 1.0's make signoff and not in its release run. The README keeps the lower score.

What was not run: the sustained workload's power and drop, and the project's own checks, which do not depend on the die-area limit; their figures stand from release 1.0. The virus-to-workload ratio is still 1.21, so the block is still not signed off.
