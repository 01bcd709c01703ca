# =============================================================================
# txps_flow_1000.sdc: implementation constraints of release 1.5
# =============================================================================

# The grade's implementation constraints, whose period comes from the
# environment. Their timing of the test controls into the hclk domain is
# needed at 1.0 GHz too. test_mode also selects the reset of the hclk
# registers, and with clk-timed budgets the ten-cycle exception of the
# test-mode reset, launched on clk and captured on hclk, asked for 8.7 ns
# of hold at 43 hclk endpoints, which repair cannot give.
source constraints/txps_flow_1200.sdc
