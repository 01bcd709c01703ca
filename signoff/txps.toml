# =============================================================================
# txps.toml: sign-off configuration of the txps macro
# =============================================================================

include = "signoff/txps.limits.toml"
design  = "design.json"

[files]
synth = "build/txps/synth/txps.v"
def   = "build/txps/final/txps.def"
gds   = "build/txps/final/txps.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txps_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txps_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]
