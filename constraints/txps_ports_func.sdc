# =============================================================================
# txps_ports_func.sdc: port budgets at full speed
# =============================================================================

source /opt/signoff/sdc.tcl

set at_clk  [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# -----------------------------------------------------------------------------
# clk: symbols, west edge
# -----------------------------------------------------------------------------

set symbols [get_ports {sym_data[*] sym_valid sym_frame}]
set_input_delay {*}$at_clk -max 450 $symbols
set_input_delay {*}$at_clk -min 0   $symbols

# -----------------------------------------------------------------------------
# clk: samples, east edge
# -----------------------------------------------------------------------------

set samples [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$at_clk -max 650 $samples
set_output_delay {*}$at_clk -min 0   $samples

# -----------------------------------------------------------------------------
# clk: sync bus, south in and north out
# -----------------------------------------------------------------------------

# Abutted copies meet on this bus directly, so the input and output budgets
# share one period. Each is 500 ps unless TXPS_SYNC_BUDGET_PS names another.
set sync_budget_ps [expr {[info exists ::env(TXPS_SYNC_BUDGET_PS)] ? $::env(TXPS_SYNC_BUDGET_PS) : 500}]

set sync_in [get_ports {sync_in_frame sync_in_swap sync_in_time[*]}]
set_input_delay {*}$at_clk -max $sync_budget_ps $sync_in
set_input_delay {*}$at_clk -min 0   $sync_in

set sync_out [get_ports {sync_out_frame sync_out_swap sync_out_time[*]}]
set_output_delay {*}$at_clk -max $sync_budget_ps $sync_out
set_output_delay {*}$at_clk -min 0   $sync_out

# -----------------------------------------------------------------------------
# clk: reset, test controls and scan chains 0 to 6
# -----------------------------------------------------------------------------

set clk_period [get_property [get_clocks clk] period]

set clk_test_in [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
                            scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_test_in
set_input_delay {*}$at_clk -min 0 $clk_test_in

set clk_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_test_out
set_output_delay {*}$at_clk -min 0 $clk_test_out

# -----------------------------------------------------------------------------
# hclk: AHB-Lite slave, west edge
# -----------------------------------------------------------------------------

set ahb_in [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*]
                       ahb_wdata[*] ahb_ready}]
set_input_delay {*}$at_hclk -max 800 $ahb_in
set_input_delay {*}$at_hclk -min 0   $ahb_in

set ahb_out [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_output_delay {*}$at_hclk -max 800 $ahb_out
set_output_delay {*}$at_hclk -min 0   $ahb_out

# -----------------------------------------------------------------------------
# hclk: reset and scan chain 7
# -----------------------------------------------------------------------------

set hclk_period [get_property [get_clocks hclk] period]

set hclk_test_in [get_ports {hresetn scan_in[7]}]
set_input_delay {*}$at_hclk -max [expr {0.4 * $hclk_period}] $hclk_test_in
set_input_delay {*}$at_hclk -min 0 $hclk_test_in

set_output_delay {*}$at_hclk -max [expr {0.4 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$at_hclk -min 0 [get_ports {scan_out[7]}]
