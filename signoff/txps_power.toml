# =============================================================================
# txps_power.toml: power probe of the 1.0 GHz level
# =============================================================================

include = ["signoff/txps.limits.toml", "signoff/txps_common.toml"]
design  = "designs/txps_power.json"

# The layout and the bulk delay of the stream are variables, so that one
# layout can be measured at several delays (-D layout=FOLDER -D delay=16).
[vars]
layout = "build/txps/final"
delay  = "64"

[files]
synth = "build/txps/synth/txps.v"
def   = "$layout/txps.def"
gds   = "$layout/txps.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# Those of signoff/txps.toml
[[mode]]
name = "func"
sdc  = ["constraints/txps_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txps_shift.sdc"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The probe bench's stream at the chosen delay. The window comes from
# txps_common.toml and spans the stream after the delay line and the
# filter have filled. The command adds the design file's clk period
# (+period_ns=1) to the bench's plusargs, so the stream runs at 1.0 ns.
[power]
workload = "+test=power +delay=$delay"
