# ==============================================================================
# chilaw_mtu.toml  Sign-off configuration of the MTU engine block
# ==============================================================================

include = "signoff/chilaw_mtu.limits.toml"
design  = "design.json"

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
