# Coupler-path calibration estimator, base revision

include = "signoff/cpcal.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/cpcal.v"
def = "build/final/cpcal.def"
gds = "build/final/cpcal.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Register port crossing
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.*req*", "u_regs.*ack*"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_port.*", "u_regs.*"]
reason = "address, write data, direction and read data are held while the other side samples them"

[decks]
extra_rules = false
