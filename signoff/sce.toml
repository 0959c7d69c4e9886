include = "signoff/sce.limits.toml"
design = "design.json"

[files]
synth = "build/sce/1_synth.v"
odb = "build/sce/6_final.odb"
gds = "build/sce/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_shift.sdc", "constraints/sce_test.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sce_capture.sdc", "constraints/sce_test.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_reg", "u_cdc.acknowledge_reg"]
reason = "four-phase handshake; the request and the acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_data*", "u_cdc.acknowledge_data*"]
reason = "held while the request or acknowledge is high, and taken only on the synchronized handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
modes = ["func"]
reason = "asynchronous resets into the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "frst_n"]
modes = ["shift", "capture"]
reason = "in test mode the internal resets come straight from the ports, which the tester drives in step with the clocks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and scan_out is tied low in the RTL"
