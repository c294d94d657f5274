Clock tree sized to the gates: the virus ratio of the fourth freeze
==================================================================

The fourth freeze's layout final-10 drew 1.28 times the sustained workload's standard-cell power under the power virus, below the 1.29 of release 1.1 that the project lists as the best figure of its miss, and its workload drew 21.78 mW, 12.8% below release 1.0's 24.98 mW where release 1.1's target is 15%. Run tree-size-1 finds the cause in the clock tree, tries the tree builder's settings on final-10's own placement, and lays the design out again with the chosen tree (layouts final-11 and final-12). The RTL (fourth freeze, c870dfc), the synthesis, the floorplan and the placement are those of final-10; only the clock-tree stage and the stages after it changed.

Cause
-----

scripts/power_breakdown.py on the instance tables of signoff-10 and signoff-10w puts 5.0 mW of both runs in the tree's buffers (release 1.1: 3.9 mW)::

   ungated trunk, leaves          258 buffers   2.305 mW (virus)  2.305 mW (workload)
   ungated trunk, upper levels    102 buffers   1.098 mW          1.098 mW
   behind the gates, all parts  1,908 buffers   1.532 mW          1.555 mW
   root and test clock             10 buffers   0.072 mW          0.072 mW

From final-10's placement the tree builder met its 20 ps skew target with a six-level trunk of BUFx6f and BUFx8 over 258 leaves, and with leaves aimed at the libraries' 37.5 ps of slew, 1,875 leaf buffers drove about ten clock pins each. It also started every clock gate's branch with a BUFx16f, the cell that the flow named as the root buffer, so 47 of the largest buffers stood below the root although the design plan allows only BUFx8 there. That power is paid in every cycle of both runs, so it lowers the ratio.

Trials
------

Each trial ran the clock-tree stage on final-10's placement (3_place.odb of 4ad6bab) with the tree builder's arguments changed, up to the hanging of the SRAM clock gates and before timing repair, with three threads. scripts/tree_power.tcl, run in the place-and-route tool with the flow's library variables and ODB and ACTIVITY set, then estimated the standard-cell power of the trial database at TT on the placement's estimates, under the activity of signoff-10 (virus) and signoff-10w (workload). The trial copies of the stage were not kept. The estimate reads the ratio about 0.01 lower than sign-off does on the routed design (t0, final-10's own settings, reads 1.268 against sign-off's 1.278), so it serves to compare trials, not to predict the figure.

.. list-table::
   :header-rows: 1

   * - trial
     - settings (changed from final-10's)
     - leaf buffers
     - all tree buffers
     - tree latency and skew by the builder (ps)
     - SRAMs later than their aim, mean and worst (ps)
     - tree, workload (mW)
     - cells, virus and workload (mW)
     - ratio
   * - t0
     - none
     - 1,875
     - 2,270
     - 293.2 to 306.7, 13.5
     - 3.9, 22.8
     - 5.45
     - 28.02, 22.09
     - 1.268
   * - t1
     - gate branches start with BUFx8
     - 1,821
     - 2,112
     - 286.2 to 301.4, 15.2
     - 4.4, 35.8
     - 4.70
     - 27.46, 21.53
     - 1.275
   * - t2
     - leaves aimed at 44 ps of slew
     - 1,763
     - 2,100
     - 279.4 to 291.3, 12.0
     - 8.0, 22.5
     - 4.37
     - 26.92, 21.00
     - 1.282
   * - t4
     - skew target 40 ps
     - 1,459
     - 1,618
     - 258.2 to 280.5, 22.3
     - 8.6, 23.6
     - 4.31
     - 26.94, 21.00
     - 1.283
   * - t6
     - t1 and t2
     - 1,760
     - 2,100
     - 296.9 to 310.2, 13.2
     - 4.9, 44.3
     - 4.57
     - 27.30, 21.39
     - 1.277
   * - t5
     - t1, t2 and t4
     - 1,346
     - 1,407
     - 267.4 to 290.3, 22.9
     - 19.1, 41.6
     - 3.66
     - 26.51, 20.57
     - 1.289
   * - t9
     - t1, skew target 30 ps, leaves at the libraries' 37.5 ps
     - 1,411
     - 1,476
     - 264.1 to 282.8, 18.7
     - 18.8, 41.0
     - 3.98
     - 26.81, 20.88
     - 1.284
   * - t14
     - t1, skew target 30 ps, leaves aimed at 60 ps
     - 1,283
     - 1,345
     - 262.6 to 280.2, 17.6
     - 11.8, 38.0
     - 3.92
     - 26.74, 20.80
     - 1.286
   * - t20
     - t1, skew target 40 ps, leaves aimed at 50 ps
     - 1,296
     - 1,338
     - 264.3 to 284.6, 20.3
     - 5.5, 22.5
     - 3.85
     - 26.69, 20.75
     - 1.286
   * - t19
     - t5 with BUFx6f at the gate branches
     - 1,420
     - 1,475
     - 267.2 to 286.7, 19.5
     - 14.7, 41.1
     - 3.99
     - 26.84, 20.89
     - 1.285
   * - t16
     - t1, skew target 30 ps, leaves aimed at 75 ps
     - 1,724
     - 2,055
     - 301.7 to 312.3, 10.6
     - 12.5, 40.5
     - 4.30
     - 27.17, 21.25
     - 1.279
   * - t17
     - t5 with clusters of at most 32 sinks
     - 1,844
     - 2,216
     - 315.4 to 331.8, 16.4
     - 9.7, 30.4
     - 5.28
     - 27.98, 22.05
     - 1.269
   * - t21
     - t5 with ICGx4 at the SRAMs
     - 1,346
     - 1,407
     - 267.4 to 290.3, 22.9
     - 5.7, 18.3
     - 3.64
     - 26.48, 20.54
     - 1.289
   * - t22
     - t5 with ICGx3 at the SRAMs
     - 1,346
     - 1,407
     - 267.4 to 290.3, 22.9
     - 10.7, 33.9
     - 3.66
     - 26.49, 20.55
     - 1.289

Each of the three changes of t5 alone took 0.7 to 1.1 mW off the tree, and together they took 1.8 mW (t5). The 40 ps skew target lets the builder leave out most of the trunk's upper levels and balance the gate branches with fewer levels (13 upper trunk buffers against 104). Skew targets of 30 and 40 ps gave the same tree once the leaves aimed at 44 ps. Leaves aimed at 50 to 75 ps drew more than at 44 ps, because the builder then balanced with more levels and the registers' clock pins drew more at the slower edge, and smaller clusters (t17) undid the saving.

t5's smaller tree has few upper nets near the SRAMs, so each SRAM's gate hung on a net from which the ICGx2 came out up to 42 ps after its aim (10 ps ahead of the registers that drive the SRAM), and the latest SRAM at 325.4 ps, 35 ps after the latest register. That would have added hold cells on the SRAM inputs and skew at the SRAMs. An ICGx4 (t21) drives the SRAM's clock pin faster and brought every SRAM within 18.3 ps of its aim, for about the same estimated power. Thirty tries for each SRAM in place of twelve, with a gate delay of 45 ps in the first ranking, did not help the ICGx2 (trial t23, up to 46.6 ps late).

The flow now takes t21's settings (commit 900a8a4): a skew target of 40 ps, the sink slew limit of 55 ps also given as the leaves' slew (-max_slew), of which the builder aims at four fifths, BUFx8 at most at the gate branches' roots, and ICGx4 at the SRAMs.


Layouts
-------

Layout final-11 (flow at commit 900a8a4) was built by ``make flow`` on final-10's placement: the stages up to placement kept their inputs, so only the clock tree and the stages after it ran again. The router left no marker, with setup +18.8 ps and hold +7.4 ps in every mode (final-10: +20.9 and +7.4 ps) and 993 tracks of overflow at global route (994). Its sign-off (signoff-11, stopped after 75 min once this was seen) failed one electrical item::

   FAIL  electrical   18 of 19 items passed, 3153 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rb_valid

The clock-tree stage's setup repair had taken out rb_valid's port buffer (rebuffer9536), which final-10's repair had kept. The ECO stage now puts a BUFx3 back beside the pin of any port that switches and has lost its buffer, and keeps the port buffers through its repair (commit 04f87bb). On final-11's routed design it put in one buffer, on rb_valid, and its rounds ended at the same slack. That layout is final-12, which CI rebuilt byte for byte (DEF MD5 58f95c24, run ci-route-10). CI at 900a8a4 had rebuilt final-11 byte for byte in 44.2 min beside signoff-11 (ci-route-9); its routed checks do not include the port-buffer item.

Result
------

The project's own ratio check on the sign-off runs, before and after::

   final-10 (signoff-10, signoff-10w):
   virus_ratio: standard cells 27.843 mW under the virus, 21.779 mW under the workload, ratio 1.278
   final-12 (signoff-12, signoff-12w):
   virus_ratio: standard cells 27.147 mW under the virus, 20.932 mW under the workload, ratio 1.297

Both still fail the specification's 1.3. The ratio of 1.297 is above release 1.1's 1.29, and the workload's standard cells draw 20.93 mW, 16.2% below release 1.0's 24.98 mW, which meets release 1.1's target of 15% (at most 21.23 mW).

.. list-table:: Standard-cell power by class, dynamic and leakage (mW), from scripts/power_breakdown.py
   :header-rows: 1

   * - class
     - final-10 cells
     - final-10 virus
     - final-10 workload
     - final-12 cells
     - final-12 virus
     - final-12 workload
   * - clock-tree buffers
     - 2,278
     - 5.005
     - 5.029
     - 1,416
     - 3.540
     - 3.557
   * - clock gates
     - 191
     - 0.420
     - 0.418
     - 191
     - 0.641
     - 0.639
   * - registers
     - 18,841
     - 8.059
     - 6.292
     - 18,841
     - 8.300
     - 6.439
   * - logic
     - 47,717
     - 6.362
     - 5.154
     - 47,725
     - 6.551
     - 5.324
   * - hold buffers
     - 6,729
     - 0.464
     - 0.242
     - 8,912
     - 0.539
     - 0.289
   * - repair buffers
     - 9,497
     - 7.534
     - 4.644
     - 9,218
     - 7.575
     - 4.684
   * - all standard cells
     - 85,253
     - 27.843
     - 21.779
     - 86,303
     - 27.147
     - 20.932

The tree draws 1.47 mW less on the workload. Its ungated trunk now has 11 buffers above 121 leaves (0.21 and 2.16 mW), against 102 above 258 (1.10 and 2.31 mW). Part of the saving went into other power that both runs share. The clock gates draw 0.22 mW more and the registers 0.15 mW more on the workload, because the leaves now reach their clock pins with slower edges (aimed at 44 ps against 37.5 ps); the SRAMs' ICGx4 gates draw 0.078 mW against the ICGx2's 0.073 mW. The logic draws 0.17 mW more: with the larger skew, timing repair sized up more cells (the SLVT share rose from 10.7% to 12.1%). Hold repair placed 2,183 more cells, since the larger skew leaves more short paths under their hold requirement. Their power follows the data, so it raises the virus more than the workload. Where the new hold cells stand was not counted (make hold-census was not run).

To reach 1.3 with the same difference between the runs (6.2 mW), the workload's standard cells would have to draw 20.70 mW, 0.23 mW less of the power that both runs share.

The breakdown counts the copy of the trunk's root that the clock-tree stage added (clone_1_clk_root15595) as a tree buffer (commit 4e35a4d); before, the script would have counted it as logic.

Sign-off
--------

signoff-12 ran on final-12 in a clean checkout of commit 4e35a4d beside the locked files, with 10 jobs; signoff-12w (power and drop on the sustained workload) and CI run ci-route-10 ran beside it (runs/excerpts/signoff-12.txt)::

   SIGNOFF PASS pag-virus: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - final-10 (signoff-10)
     - final-12 (signoff-12)
   * - setup, hold
     - +24.8, +3.6 ps
     - +18.3, +6.9 ps
   * - clock latency, skew, port skew
     - 285.9, 35.6, 13.6 ps
     - 269.5, 51.4, 16.0 ps
   * - largest clock-pin slew at TT (limit 60 ps)
     - not recorded here
     - 31.8 ps
   * - cells, cell area
     - 85,253, 13,190 um2
     - 86,303, 13,275 um2
   * - power (virus), drop
     - 78.31 mW, 0.95%
     - 77.62 mW, 1.06% (7.45 mV)
   * - power (workload), drop
     - 71.97 mW, 0.91%
     - 71.13 mW, 1.02% (7.15 mV)
   * - coverage, mutants
     - lines 99.49%, branches 98.50%; 90% and 80%
     - the same

The project's own checks on final-12 pass but the virus ratio (runs/excerpts/signoff-12-own.txt): the clock report gives 313.8 ps of insertion and 52.6 ps of skew at SS in every mode (final-10: 322.2 and 37.1 ps), within the specification's 380 and 60 ps; the SLVT share is 12.1%; the four-state reset run and the scan shift of all 48 chains pass; and each check's test fails on its bad input. The largest clock slew in the own report, 136.5 ps at SS, is at the clock input of bank 10's SRAM gate (ICGx4). make views wrote and read back every view in 491 s (views-12). CI rebuilt final-12 byte for byte from a fresh clone in 40.8 min (ci-route-10).

The drop rose from 0.95% to 1.06% on the virus, now at a leaf buffer of the ungated trunk in the south row of banks (129.3, 44.3 um) on VSS: the ungated trunk has 121 leaves in place of 258, each driving more clock pins, so its current gathers at fewer cells. It stays within the 2.4% that the block is signed off against.

What failed or was not run
--------------------------

- Failed: the virus-to-workload ratio, 1.297 against at least 1.3 (signoff/pending). The block is not signed off against its specification.
- Failed and mended: signoff-11's electrical check on final-11 (rb_valid's port buffer), mended by the ECO stage in final-12.
- Lower than on final-10: sign-off's setup slack (+18.3 against +24.8 ps) and the clock skew (own report 52.6 against 37.1 ps at SS, within the 60 ps limit); the clock report's margin to the skew limit is 7.4 ps.
- Not run: make hold-census on final-12, so where the 2,183 more hold cells stand is not known; a release run; make signoff as one command (its steps ran apart, in one clean checkout, as above).
- The trials' power is an estimate on the placement's wires under final-10's activity, and the trial copies of the clock-tree stage were not kept. The power and drop figures rest on the kit's abstract SRAM views and are estimates.
- Not applicable in sign-off: frozen, antenna, levels, faults, and the record, which this run wrote.
