# =============================================================================
# txps_flow.sdc: implementation constraints, test controls left free
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The sample clock period in ps is that of the speed grade, 1000 unless
# TXPS_CLK_PERIOD_PS names another.
set clk_period_ps [expr {[info exists ::env(TXPS_CLK_PERIOD_PS)] ? $::env(TXPS_CLK_PERIOD_PS) : 1000}]

create_clock -name clk  -period $clk_period_ps [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# scan_en and test_mode get no case analysis here. With scan_en held at 1 a
# clock gate passes no edge in the timer, and the shift paths behind it would
# never see hold repair.

source constraints/txps_environment.sdc
source constraints/txps_ports_func.sdc
source constraints/txps_crossings.sdc

# -----------------------------------------------------------------------------
# Test-mode reset
# -----------------------------------------------------------------------------

# With test_mode high, rst_n bypasses u_sync_reset and resets the clk domain
# directly. Both pins are set by the tester and held for many shift cycles, so
# their paths get ten clk periods for setup, the shift period.
set test_reset [get_ports {test_mode rst_n}]
set_multicycle_path 10 -setup -from $test_reset

# Hold on these paths stays at the launch edge.
set_multicycle_path 9 -hold -from $test_reset
