# =============================================================================
# txps_func.sdc: functional mode for sign-off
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

# Functional operation holds scan_en low: every scan flop takes D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Functional operation holds test_mode low: the clk domain takes its reset
# from the u_sync_reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

source constraints/txps_environment.sdc
source constraints/txps_ports_func.sdc
source constraints/txps_crossings.sdc
