# TXPS transmit pulse-shaping macro, 1.2 GHz grade: sign-off limits from the specification

kind = "block"
kit  = "asap7"

# Planned size 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power counted for the static drop analysis, scaled with the
# sample clock from the 1.0 GHz figures
[power]
macro_mw = { fakeram_256x64 = 3.6, fakeregfile_32x46 = 1.8 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Drive and load at every port, clocks and resets included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Symbols from the mapper, west edge
[[timing.port]]
name     = "sym_*"
modes    = ["func"]
input_ns = [0.0, 0.45]
against  = "mean"

# Samples to the combiner, east edge
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
output_ns = [0.0, 0.65]
against   = "mean"

# Sync bus, south in and north out; the two halves of one period meet
# between abutted copies
[[timing.port]]
name     = "sync_in_*"
modes    = ["func"]
input_ns = [0.0, 0.416]
against  = "mean"

[[timing.port]]
name      = "sync_out_*"
modes     = ["func"]
output_ns = [0.0, 0.416]
against   = "mean"

# AHB-Lite slave on hclk, west edge
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]
against   = "mean"

# Test ports while functional
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
against    = "mean"

# Every port during scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
against    = "mean"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Sustained workload: 8 symbols every cycle, no stalls
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 8

# Symbol window complete to sample at the east pins, bulk delay 0
[[goal]]
figure = "bench_latency_cycles"
max    = 11

# Outline of the 1.0 GHz macro, 223.56 x 111.78 um, long side west to
# east, so that either grade fits the same column
[[goal]]
figure = "die_area_um2"
min    = 24989
max    = 24990

[[goal]]
figure = "die_width_um"
min    = 223.555
max    = 223.565

[[goal]]
figure = "die_height_um"
min    = 111.775
max    = 111.785
