# =============================================================================
# txps_flow_1200.sdc: implementation constraints of the 1.2 GHz grade
# =============================================================================

source constraints/txps_flow.sdc

# -----------------------------------------------------------------------------
# Test controls into the hclk domain
# -----------------------------------------------------------------------------

# scan_en and test_mode stay free in the flow and are budgeted against clk,
# but they also reach hclk registers and clock gates. With clk at 833 ps a
# clk edge comes within 1 ps of an hclk edge, so those paths would get 1 ps.
# Both controls are static while the clocks run at speed, and the shift
# constraints time them against each clock at 10 ns. Here their paths into
# the hclk domain are timed against hclk alone, at 40% of its period, and
# the clk-timed copy is cut between the two clocks in both directions.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$at_hclk -max [expr {0.4 * $hclk_period}] -add_delay $test_controls
set_input_delay {*}$at_hclk -min 0 -add_delay $test_controls

# Reason above: the clk-timed budget of a static control into hclk logic
set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks hclk]

# Reason above: the hclk-timed budget of a static control into clk logic
set_false_path -from [get_clocks hclk] -through $test_controls -to [get_clocks clk]
