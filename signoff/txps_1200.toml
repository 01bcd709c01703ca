# =============================================================================
# txps_1200.toml: sign-off configuration of the 1.2 GHz grade
# =============================================================================

include = ["signoff/txps_1200.limits.toml", "signoff/txps_common.toml"]
design  = "designs/txps_1200.json"

# The layout folder is a variable, so that a check can be run on another
# layout of the grade while it is being closed (-D layout=FOLDER).
[vars]
layout = "build/txps_1200/final"

[files]
synth = "build/txps_1200/synth/txps.v"
def   = "$layout/txps.def"
gds   = "$layout/txps.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The same constraint files as the 1.0 GHz grade, with the sample clock
# period and the sync bus budgets of this grade
[[mode]]
name = "func"
sdc  = ["constraints/txps_func.sdc"]
vars = { TXPS_CLK_PERIOD_PS = "833", TXPS_SYNC_BUDGET_PS = "416" }

[[mode]]
name = "shift"
sdc  = ["constraints/txps_shift.sdc"]
