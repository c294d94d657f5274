Release 1.0's power measured over the steady windows
=====================================================

Until release 1.0 the power check took the activity of each bench run from its first cycle to its last, lead-in and drain included. Run power-window-1 measures release 1.0's layout (final-7, commit bc2b310's netlist) again over the windows that the design plan now fixes (Plan, power measurement): the virus over its 20,000 saturated cycles (899.7 to 15,079.7 ns) and the sustained workload while all four channel ports stream (2,444 to 35,767 ns). It is the baseline against which the power recovery of release 1.1 is judged, measured the same way.

The runs are sign-off's power and drop checks alone, on final-7 with the configuration of this commit::

   signoff run signoff/pag.toml --only power,ir --out build/signoff/r10-virus-win
   signoff run signoff/pag.toml -D workload=workload --only power,ir --out build/signoff/r10-workload-win

Both passed (power 4 of 4 and ir 2 of 2 items). The check's notes confirm the windows::

   note: activity is counted from 899.7 to 15079.7 ns of the run's 19107.5
   note: activity is counted from 2444 to 35767 ns of the run's 37350.1

.. list-table:: Standard-cell power of final-7 (mW)
   :header-rows: 1

   * - measurement
     - virus
     - workload
     - ratio
   * - whole runs (signoff-6 and signoff-6w, release-1.0)
     - 29.98
     - 24.78
     - 1.21
   * - steady windows (power-window-1)
     - 30.21
     - 24.98
     - 1.21

The windows raise both figures a little, since the lead-in and the drain idle, and leave the ratio where it was. The virus's total power is 171.74 mW in its window (141.54 mW of it the macros', with the specification's 39.4 mW of SRAM power for the drop analysis), and its drop 1.53% (10.73 mV).

.. list-table:: By class over the windows (mW, dynamic and leakage)
   :header-rows: 1

   * - class
     - cells
     - virus
     - workload
   * - clock-tree buffers
     - 1,635
     - 6.211
     - 6.237
   * - clock gates
     - 133
     - 0.222
     - 0.226
   * - registers
     - 18,804
     - 9.892
     - 8.306
   * - logic
     - 46,558
     - 6.167
     - 5.221
   * - hold buffers
     - 8,157
     - 0.551
     - 0.294
   * - repair buffers
     - 9,271
     - 7.164
     - 4.697

The tree splits as before (virus-ratio-2): 3.10 mW in the leaves of the ungated trunk, 1.25 mW in its upper levels and 0.75 mW in the 26 SRAM clock buffers, the same in both runs. The registers' clock pins take 5.54 and 5.60 mW and their leaf buffers 2.60 and 2.62 mW, against 4.35 and 2.70 mW of data. The largest groups that are clocked in every cycle while they hold are the tracker's lookup results (r_entry alone 0.54 mW with its leaf buffers), the banks' control registers (ram_addr 0.47 mW) and the intakes' pin registers, which load in about half of the cycles.

The targets of release 1.1 follow: the sustained workload's standard cells at most 0.85 x 24.98 = 21.23 mW, and the virus's total power below 171.74 mW.

The tables come from scripts/power_breakdown.py on the two runs' instance tables and activity with final-7's netlist, as in virus-ratio-2. The power figures rest on the kit's abstract SRAM views and are estimates.
