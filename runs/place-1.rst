First placement at full size
============================

The front end of the flow (make place) ran on the full RTL at TRACKER_ENTRIES = 64. Synthesis gave 65,210 cells, 18,686 registers and 43,887 um2 with the macros. The floorplan sized the core to 339.6 x 226.3 um at 58% starting utilization; detailed placement ended at 60.8%.

A trial without the grid and without scan flops reached +6.1 ps of worst setup slack at SS after repair, with 72,724 cells of which 8.5% SLVT. With the grid, the SDFH scan flops and 48 stitched chains the placed worst slack is -38.4 ps and the total -337 ps, just outside the 5% target (-35 ps). The paths have not been read yet; no clock tree, routing or hold repair has been run.

The floorplan check fails five items on this DEF (bumps, bank pairs at the core edges, chain continuity, unchained flops, supply layers), listed as open. Whether the check or the flow is at fault is not yet known.
