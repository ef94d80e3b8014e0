# ==============================================================================
# chilaw_mtu.toml  Sign-off configuration of the MTU engine block
# ==============================================================================

include = ["signoff/chilaw_mtu.limits.toml", "signoff/chilaw_mtu_power.toml"]
design  = "design.json"

# About 130,000 cells flat: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/chilaw_mtu/synth/chilaw_mtu.v"
odb   = "build/chilaw_mtu/final.odb"
gds   = "build/chilaw_mtu/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/chilaw_mtu_func.sdc", "constraints/chilaw_mtu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chilaw_mtu_shift.sdc", "constraints/chilaw_mtu.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/chilaw_mtu_mbist.sdc", "constraints/chilaw_mtu.sdc"]

# ------------------------------------------------------------------------------
# Scan and reset
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asynchronous reset pin into the three-stage reset synchronizer"

# test_mode selects the constraint set of a mode and reaches no cell: every
# clock gate opens on test_scan_en, so traffic runs alike in func and mbist
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "Mode pin for the constraints only; every clock gate takes test_scan_en as its test enable"
