include = ["signoff/pag.limits.toml", "signoff/power_sources.toml", "signoff/window-$workload.toml"]
name = "pag-$workload"
design = "design.json"
patience = 3

# The power virus is the sign-off workload; -D workload=workload runs the
# sustained workload for the IR comparison. Each run's power window stands in
# its own file.
[vars]
workload = "virus"

[files]
synth = "build/flow/synth/pag.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pag_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pag_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=$workload"
mode = "func"

# The feed points are committed, so that a sign-off run needs no flow build
# for its configuration; the run holds them to the ones the grid stage wrote.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# Clock-domain crossings: the BIST handshake between tck and clk, and the two
# reset inputs (Interface specification, memory BIST and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_tdr.req_q"]
to = ["u_mbist.u_req_sync.sync_q1"]
reason = "BIST request from the test data register, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack_q"]
to = ["u_tdr.u_ack_sync.sync_q1"]
reason = "BIST acknowledge from the controller, into a two-flop synchronizer on tck"

[[crossing]]
scheme = "qualified"
from = ["u_tdr.mask_q"]
to = ["u_mbist.mask_q"]
reason = "macro mask, held while the request is high; the controller loads it on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.aborted", "u_mbist.fail", "u_mbist.fail_any", "u_mbist.first_addr", "u_mbist.first_macro", "u_mbist.refused"]
to = ["u_tdr.result_q"]
reason = "BIST result, held while the acknowledge is high, through a core reset too; the register loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.rst_sync_q1"]
reason = "core reset input, sampled by the two plain flops of the reset synchronizer for assertion and release"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_trst_sync.rst_sync_q1"]
reason = "test reset input, sampled by the two plain flops of the reset synchronizer on tck"

# The kit's clock gates, as modules of their Liberty function. Sign-off models
# the gate that the RTL names this way; the final netlist's resized gates are
# otherwise inlined into the flattened netlist, and in that form the workload
# lost the bank data in zero-delay simulation of the final netlist.
[sim]
models = ["tb/models/clock_gates.v"]
