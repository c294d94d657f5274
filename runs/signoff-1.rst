First whole sign-off runs on the routed design
==============================================

Two whole runs of signoff/pag.toml on run final-4's layout were started and neither finished; what they showed decided the next layout.

Run signoff-1a (configuration of commit 611db1f) was ended by the machine's out-of-memory killer after about 25 minutes, while two trial clock-tree sessions of 10 GB each ran beside it. Before that it passed lock, rebuilt, size, design, bench, coverage, placement and mutants, and failed structure: each of the 48 scan outputs had a second driver. A side run of the power variant on the sustained workload ended with an error, because the workload failed on the final netlist in zero-delay simulation (channel data zero from cycle 1,296), while every run passed on the synthesized netlist.

Run signoff-1b (commit 95b0e5a) was stopped by hand after 23 minutes, once its equivalence check had shown the cause. It passed lock, rebuilt, size, design, placement, bench, coverage, mutants and lvs (7 of 7), and failed structure as before and equiv:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 1032 s
           fail registers: 177 of 19344 registers' next states differ from the synthesised netlist:
           u_bank[0].u_sbuf.ram_addr[3], u_bank[0].u_sbuf.ram_addr[6], u_bank[0].u_sbuf.ram_wdata[0], ...
           fail macros: 8 of 3484 macro inputs differ from the synthesised netlist: ...

The registers that differ are fed by the last flops of scan chains (chain 1, for one, ends on u_bank[0].u_sbuf.ram_wdata[113]). Synthesis had tied each scan output low through a tie cell and a buffer; the stitch moved the port onto the chain's last flop but left the buffer driving a net named like the port. Read from the DEF, that net and the port are one, so the last flop's output was shorted to the constant: the same fault gave the second drivers, the next-state differences and the zeros in the workload. The Verilog writer had renamed the stale net (net_scan_out_0_ and so on), so the project's own equivalence run on 6_final.v passed. The finishing stage now removes the dead tie-offs (commit a52513e); on the rebuilt finish the structure check passes 6 of 6.

The clock-gate models of commit 95b0e5a were added on the earlier, wrong reading that the inlined clock gates lost the bank data; they are equivalent to the Liberty function and stay, but they were not the cause.

Not reached in either run: gatesim on the final netlist, crossings, rtl, frozen, grid, routing, power, ir, drc, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, faults and record.
