# =============================================================================
# txps.toml: sign-off configuration of the txps macro
# =============================================================================

include = ["signoff/txps.limits.toml", "signoff/txps.frozen.toml", "signoff/txps_common.toml"]
design  = "design.json"

[files]
synth = "build/txps/fix/synth/txps.v"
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
