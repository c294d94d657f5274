Power recovery of release 1.1: the fourth attempt at the virus ratio
====================================================================

Release 1.0 signs off but draws nearly the same standard-cell power on the sustained workload as under the power virus, 24.98 against 30.21 mW over the steady windows (run power-window-1), because both runs clock the same registers in the same cycles. Run power-recovery-1 cuts the clock power that both runs share at its causes, on the RTL of the third freeze (3c6627b) and a fourth layout pass, and measures the ratio again. Its layout is final-9 (commit 448083c). Its power comes from the whole sign-off run signoff-9 on the virus and its workload run signoff-9w, over the same windows as power-window-1::

   signoff run signoff/pag.toml -j 12 --out build/signoff/pag-virus
   signoff run signoff/pag.toml -D workload=workload --only power,ir --out build/signoff/pag-workload

What changed
------------

The design plan's section Power recovery (release 1.1) lists the changes with their reasons. In short: a clock gate on each SRAM's clock, enabled by its registered chip enable; gates on the bank control registers, the intakes' pin and CRC registers and the sequencer's plane-page identity; the tracker's lookup results on their die group's gated clock; tree buffers of at most BUFx8 below the root; each SRAM's gate placed beside its clock pin and hung on the tree 10 ps ahead of its write-data registers; and hold repaired first on the global routes. The clock gates went from 133 to 191. The change review (CR-6 to CR-10) found that the first version clocked the pin register, the CRC and the identity through BIST, which loses a header that waits while a BIST run starts; those three gates now leave BIST out, and ``make test-bist-pause`` covers the case.

Layouts on the way
------------------

.. list-table::
   :header-rows: 1

   * - layout
     - what it tried
     - result
   * - gates-1 (3c6627b)
     - the SRAM gates where placement put them, each driving its SRAM directly
     - setup +22.8 ps and hold +2.9 ps by the router, 7,439 hold cells, standard cells 26.65 mW (virus) and 20.69 mW (workload), ratio 1.29; but the own clock report failed: 66.3 ps of skew at SS (limit 60), from u_bank[12]'s SRAM, whose gate stood 49 um from its clock pin, and 176.7 ps of clock slew behind u_bank[11]'s gate
   * - final-8 (83ea0e0)
     - each SRAM gate beside its clock pin, aimed 10 ps ahead of its write-data registers; a minimum input delay of 20 ps
     - skew 52.0 ps and insertion 328.1 ps at SS; 7,519 hold cells; workload 20.40 mW. The early sign-off in CI failed its constraint check, which wants every minimum input delay at most 0 (ci-route-4), so the 20 ps were taken back
   * - final-9 (448083c)
     - final-8 with minimum input delays of 0
     - setup +7.9 ps and hold +7.8 ps by the router, 758 tracks of overflow at global route, no router marker, 7,046 hold cells; skew 51.7 ps and insertion 329.2 ps at SS (own report); the layout of release 1.1, which CI rebuilt byte for byte from a fresh clone (ci-route-5)

While the SRAM gates were being hung on the tree, the clock-tree stage was tried four times on gates-1's placement (logs kept outside the project). Aimed at the mean register arrival, the SRAMs came out up to 64 ps late with a buffer behind an RVT gate, and up to 36 ps late with ICGx2 alone; a weaker pull toward near nets (0.05 in place of 0.2 ps a um) made them later, since far nets bring their wire; hanging each gate on the net of its bank's write-data gate put one SRAM at 379 ps of insertion. What held them was the gate's place: left where placement put it, beside the SRAM's enable register, the gate could stand 50 um from its SRAM.

Power
-----

Standard-cell power over the steady windows, release 1.0's layout (final-7, power-window-1) against release 1.1's (final-9):

.. list-table:: By class (mW, dynamic and leakage)
   :header-rows: 1

   * - class
     - 1.0 virus
     - 1.0 workload
     - 1.1 virus
     - 1.1 workload
   * - clock-tree buffers
     - 6.211
     - 6.237
     - 3.883
     - 3.885
   * - clock gates
     - 0.222
     - 0.226
     - 0.417
     - 0.419
   * - registers
     - 9.892
     - 8.306
     - 8.119
     - 6.348
   * - logic
     - 6.167
     - 5.221
     - 6.031
     - 4.919
   * - hold buffers
     - 0.551
     - 0.294
     - 0.452
     - 0.242
   * - repair buffers
     - 7.164
     - 4.697
     - 7.369
     - 4.588
   * - all standard cells
     - 30.208
     - 24.981
     - 26.272
     - 20.401

.. list-table:: By unit (mW; the tree, hold and repair buffers as their own rows)
   :header-rows: 1

   * - unit
     - 1.0 virus
     - 1.0 workload
     - 1.1 virus
     - 1.1 workload
   * - clock-tree buffers
     - 6.211
     - 6.237
     - 3.883
     - 3.885
   * - u_tracker
     - 0.895
     - 0.914
     - 0.091
     - 0.090
   * - u_bank (24 banks)
     - 3.244
     - 2.309
     - 2.760
     - 1.822
   * - u_seq
     - 0.655
     - 0.677
     - 0.369
     - 0.363
   * - u_host
     - 1.069
     - 1.324
     - 0.972
     - 1.254
   * - u_readback
     - 1.069
     - 0.839
     - 0.999
     - 0.498
   * - u_wr_xbar
     - 1.731
     - 0.889
     - 1.585
     - 0.715
   * - u_chan (4 ports)
     - 3.080
     - 3.168
     - 3.037
     - 3.180
   * - u_rd_xbar
     - 2.783
     - 2.334
     - 2.773
     - 2.322
   * - hold buffers
     - 0.551
     - 0.295
     - 0.452
     - 0.242
   * - repair buffers
     - 7.164
     - 4.697
     - 7.370
     - 4.588
   * - top level and the other units
     - 1.756
     - 1.298
     - 1.981
     - 1.442

The sustained workload's standard cells draw 20.40 mW against 24.98 mW, 18.3% less, and the virus's 26.27 against 30.21 mW. Most of the saving is the tree (2.35 mW): its upper levels fell from 1.25 to 0.21 mW with the largest buffers gone, the ungated trunk's leaves from 3.10 to 2.08 mW with fewer registers left on it, and the 26 SRAM clock buffers (0.75 mW) gave way to the SRAMs' own gates. The register clock pins fell from 5.54 to 3.51 mW (virus) and their leaf buffers from 2.60 to 1.82 mW. The tracker's lookup results alone gave 0.82 mW. The clock gates draw 0.2 mW more, for 58 more gates.

The virus's total power, macros included, is 76.7 mW against 171.7 mW: the SRAMs' Liberty power fell from 102.1 to 11.1 mW, because an SRAM is now clocked only when it is accessed, and the specification's 39.4 mW of SRAM power for the drop analysis is added to both. Nothing changed at the ports or in the registers that the interface specification describes, so doc/interface.rst is unchanged.

The tables come from scripts/power_breakdown.py on the instance tables and activity of power-window-1 and of signoff-9 and signoff-9w, with each layout's netlist; the rows by unit sum the instance tables by the first level of each instance's name.

Hold cells
----------

``make hold-census`` on final-9 (the same four timer sessions as hold-census-1) counts 7,046 hold cells, against 8,157 in final-7:

.. list-table:: Hold cells by endpoint
   :header-rows: 1

   * - endpoint
     - final-7 cells
     - final-9 cells
     - final-9 median slack without the cells (ps)
   * - SRAM inputs (wd_in, addr_in, ce_in, we_in)
     - 5,067
     - 4,028
     - -16.5 on wd_in (final-7: -26.9)
   * - flop scan inputs
     - 2,267
     - 2,318
     - +6.6
   * - flop data inputs
     - 707
     - 480
     - -24.8
   * - logic inputs
     - 116
     - 220
     - -16.6
   * - all
     - 8,157
     - 7,046
     -

The SRAM inputs lost about a fifth of their cells: the SRAMs now land on average a few ps ahead of their write-data registers, but the spread of the tree's nets near each SRAM, from 15 ps ahead to 28 ps behind, leaves most write-data pins still short of the views' 50 ps of hold. The scan inputs did not gain from moving hold repair to the global routes: their median slack without the cells is still +6.6 ps, so the global routes' estimate is as pessimistic for these short paths as the placement's was, and the chains still join registers on distant clock branches. The cells behind input ports fell from 707 to 463 with no change of constraints, and in final-9 they bind in shift mode. What would remove the rest: SRAM clocks with a lead that the tree can give to every SRAM (a tap of its own near each SRAM's write-data gate), chains stitched by clock branch once the tree stands, and hold cells taken out again where the routed design passes without them. None of these was tried.

Sign-off
--------

signoff-9 ran from 04:57 to 06:48 UTC with 12 jobs, beside CI run ci-route-5 (runs/excerpts/signoff-9.txt)::

   FAIL  record       24 of 25 items passed, 0 s
           fail power_mw: 76.743, recorded as 171.5 (within 3.43)
   SIGNOFF FAIL pag-virus (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

Every check but the record passes: slack 54 of 54 (setup +15.9 ps at SS, hold +7.3 ps at FF), clocks 24 of 24 (latency 292.6 ps, skew 36.6 ps, port skew 16.3 ps), electrical 19 of 19, routing 6 of 6, DRC 3 of 3, LVS 7 of 7, gatesim 24 of 24 with BIST on the final netlist, equivalence, coverage and mutants (90% and 80%), power and the drop (0.87%, 6.1 mV, at 76.7 mW). The record fails on the power, 76.7 mW against release 1.0's 171.5 mW in runs/signoff.csv, which is the change this release makes; the release run writes the file anew with --record. signoff-9w passes its power and drop checks (0.84%, 5.9 mV, at 70.6 mW).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0 (release-1.0)
     - final-9 (signoff-9)
   * - setup, hold
     - +19.2, +6.6 ps
     - +15.9, +7.3 ps
   * - clock latency, skew, port skew
     - 286.4, 31.9, 13.9 ps
     - 292.6, 36.6, 16.3 ps
   * - placed cells, utilization
     - 84,558, 62.2%
     - 83,616, 62.0%
   * - power (virus), drop
     - 171.5 mW, 1.54%
     - 76.7 mW, 0.87%
   * - control mutants
     - 85%
     - 80%

The own checks on final-9 pass: the clock report in func, shift and mbist at every corner (insertion 329.2, 252.1 and 210.3 ps and skew 51.7, 40.2 and 33.7 ps at SS, TT and FF), the SLVT share (10.0%), the four-state reset run and the scan shift (48 chains, 18,798 flops), and each check's test fails on its bad input. The virus ratio fails (below).

The ratio and what limits it
----------------------------

``make virus-ratio`` on signoff-9 and signoff-9w::

   virus_ratio: standard cells 26.272 mW under the virus, 20.401 mW under the workload, ratio 1.29
   virus_ratio: FAIL, the virus draws less than 1.3 times the workload's cell power

The ratio rose from 1.21 to 1.29, and still misses 1.3. The gates took 3.94 mW off the virus and 4.58 mW off the workload, so the difference between the runs grew from 5.23 to 5.87 mW, more under the virus because the pin registers and the write crossbar load more often there. Both runs still run the block at its throughput limit, one 128-bit word a cycle to the channels, and clock the same registers in the same cycles; what separates them is data toggling. With the same cut in both runs, 1.3 needs about 0.8 mW more of the power that both share: the tree still draws 3.9 mW (2.1 of it in the leaves of the ungated trunk), the register clock pins 3.5 mW and their leaf buffers 1.8 mW, mostly in groups that load in most cycles of both runs (the channel ports' CRC and beat registers, the crossbars' word registers) or that hold but are small: twelve groups of 12 to 40 flops that are clocked in every cycle and change in at most 6% of them (the BIST result register, the sequencer's read counters and bank, the tracker's hold flags, the read crossbar's slot pipeline, the configuration request and others) draw about 0.75 mW with their leaf buffers, which even a gate that stopped them entirely would not quite make up. The repair buffers on the wide data nets, 4.6 mW under the workload, follow the data. This is the fourth attempt, and the row in signoff/pending gives its figure and this cause.

Not checked
-----------

The release run of release 1.1 (a clean checkout, make signoff with --record, make views and the release sign-off) was not part of this run; it ran in a later session (runs/release-1.1.rst). signoff-9 ran in a separate checkout of commit 448083c whose build folder held final-9, so its lock check had no locked files beside it and reads N/A; ``signoff lock`` in the project passed at the same commit. The power and drop figures rest on the kit's abstract SRAM views and are estimates. The windows' workload times come from a trace run of the RTL and were not taken again on the netlist.
