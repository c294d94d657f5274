Whole sign-off on the mended layout
===================================

Run signoff-2 is signoff run signoff/pag.toml at commit 92ce951, on final-4's layout with the finishing stage run again (dead tie-offs removed); signoff-2w is the power variant on the sustained workload (-D workload=workload, power and ir only). Both started at 19:42 and 19:44.

Results seen when this record was written (the run was still timing the modes and corners and analysing the drop):

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V6.S.1-2-3: 6028 of 'Min. spacing between V6 : 45nm' ... (in the grid's via arrays,
           give add_pdn_connect a wider -cut_pitch)

lock, rebuilt, size, design, placement, bench, coverage and mutants passed as well, and antenna is N/A (the kit has no antenna rules).

signoff-2w:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1776 s
   FAIL  ir           0 of 2 items passed, 2813 s
           fail drop/VDD: 2.7927 % (at most 2.4), 19.5 mV at hold35425 (240.84, 85.05)
           fail drop/VSS: 2.8569 % (at most 2.4), 20 mV at clkbuf_7_44_0_clk_trunk16547 (227.556, 41.58)
   figures: power_mw 174.5, macro_power_mw 141.5, clock_power_mw 8.8, leakage_power_mw 3.5

The drop is far below the vectorless estimates (12 to 18%), since the workload's activity counts no glitches; the macros' Liberty power, 141.5 of the 174.5 mW, dominates it. The V6 markers are the stacks from the rails to M9, whose cut arrays pdngen draws 34 nm apart between M6 and M7.
