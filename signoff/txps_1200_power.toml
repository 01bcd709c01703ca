# =============================================================================
# txps_1200_power.toml: power probe of the 1.2 GHz grade
# =============================================================================

include = ["signoff/txps_1200.limits.toml", "signoff/txps_common.toml"]
design  = "designs/txps_1200_power.json"

# The layout and the bulk delay of the stream are variables, so that one
# layout can be measured at several delays (-D layout=FOLDER -D delay=16).
[vars]
layout = "build/txps_1200/final"
delay  = "64"

[files]
synth = "build/txps_1200/synth/txps.v"
def   = "$layout/txps.def"
gds   = "$layout/txps.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# Those of signoff/txps_1200.toml
[[mode]]
name = "func"
sdc  = ["constraints/txps_func.sdc"]
vars = { TXPS_CLK_PERIOD_PS = "833", TXPS_SYNC_BUDGET_PS = "416" }

[[mode]]
name = "shift"
sdc  = ["constraints/txps_shift.sdc"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The probe bench's stream at the chosen delay. The window comes from
# txps_common.toml and spans the stream after the delay line and the
# filter have filled.
[power]
workload = "+test=power +delay=$delay"
