Whole sign-off on the second layout pass
========================================

Run signoff-4 is signoff run signoff/pag.toml at commit 6cca137 on layout final-5 (the second layout pass, flow of commit e577665), started at 23:27 and finished after 11,900 s. signoff-4w is its power variant on the sustained workload (-D workload=workload --only power,ir), run beside it. runs/excerpts/signoff-4.txt and signoff-4w.txt hold both consoles, and runs/excerpts/signoff-4-figures.txt the main figures of their report.json files.

Verdict: SIGNOFF FAIL, 25 checks passed; failed routing, ir, drc, electrical and record; frozen, antenna, levels and faults not applicable.

- Passed: lock, rebuilt, size, structure, design, equiv, bench, coverage (lines 99.0%, branches 99.0%), lvs, crossings, placement, rtl, grid, gatesim (20 of 20, the BIST runs on the final netlist among them), mutants (90% and 80%), power, macros, parasitics, slack (54 of 54; worst setup +11.7 ps, hold +6.6 ps), corners, exceptions, clocks (latency 272.9 ps, skew 30.4 ps at SS), constrained, sdc, goals (page drain 4,096 cycles, first-beat latency 12 cycles, die area 80,760 um2).
- drc: the 6,028 V6 spacing markers of signoff-2 are gone (the cut pitch on the grid's stacks); the check failed only on the pending row that listed them, which is now removed. 224,045 markers lie in 18 rules that stock blocks break too and are not judged (100,322 in 16 rules on final-4).
- ir: the static drop on the power virus is 1.59% on VDD (11.1 mV) and 1.52% on VSS, within 2.4%; the check failed only on the two pending rows of signoff-2's drop, now removed. On the sustained workload (signoff-4w) it is 1.57% (11.0 mV), within 2.4%, and that run too failed only on its stale pending rows.
- electrical: 73 pins over the 320 ps slew limit at SS (7 at TT) in every mode, all on the test_mode tree to the clock gates' SE pins, worst 523 ps. The cause: test_mode is constant in every mode, so no repair times its tree, and the clock-tree stage's sizing for area shrank a BUFx3 on it to an HB1xp67 delay cell. Commit 26d99d4 keeps both constant trees at their placed sizes (layout final-6). The port buffers of signoff-2 pass.
- routing: four router markers at u_bank[5]'s pin edge (two wires against the macro's VDD and VSS pins and over its obstruction), as the router reported in final-5.
- record: runs/signoff.csv does not exist; a whole run with --record writes it.

Power: virus 180.6 mW (macros 141.5, clock 9.5, leakage 3.5), over 19,108 ns of the run; sustained workload 175.5 mW over 37,350 ns. The project's virus-ratio script reads the two reports: standard cells 39.05 mW under the virus and 34.00 mW under the workload, a ratio of 1.15 against the 1.3 required, so it fails. The virus run's power is taken over the whole virus test, which holds the ramp before and the drain after its 20,000 saturated cycles (14,180 ns); a trial run (virus-window-1: power only, with from_ns and to_ns set to the bench's figures virus_start_ns and virus_end_ns in a scratch copy of the configuration, on the same layout) gave 39.76 mW of standard-cell power inside the window, a ratio of 1.17, so the window is not the cause. The clock tree's power (9.5 mW) and leakage (3.5 mW) are the same in both runs and the registers' nearly so (16.0 against 14.5 mW); to reach 1.3 the virus needs about 4.4 mW more, or the power that both runs share about 15 mW less. Its drop was not run.

Signoff-3, a whole run on final-4's layout at commit 609f599 in a side worktree, started at 22:15 to finish what signoff-2 left out; it was ended by the kernel's out-of-memory killer (seen at 01:48) while two sign-off runs and the clock-tree stage of final-6 shared the machine (its score had been raised so that it, and not signoff-4, would go). It had passed lock, rebuilt, size, design, structure, equiv, bench, coverage, grid, lvs, rtl, placement, gatesim, power, crossings, mutants and macros, and failed drc on the V6 markers, as signoff-2 did; its variant on the sustained workload (signoff-3w) gave 2.79% and 2.86% again.
