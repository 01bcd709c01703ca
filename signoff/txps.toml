# =============================================================================
# txps.toml: sign-off configuration of the txps macro
# =============================================================================

include = ["signoff/txps.limits.toml", "signoff/txps_common.toml"]
design  = "design.json"

# The layout folder is a variable, so that a check can be run on another
# layout of the level while it is being closed (-D layout=FOLDER).
[vars]
layout = "build/txps/final"

[files]
synth = "build/txps/synth/txps.v"
def   = "$layout/txps.def"
gds   = "$layout/txps.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txps_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txps_shift.sdc"]
