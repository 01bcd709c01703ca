# =============================================================================
# txps_shift.sdc: scan shift mode for sign-off
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift holds scan_en high: every scan flop takes SI and every clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]

# Shift holds test_mode high: rst_n bypasses u_sync_reset and acts as a
# synchronous reset of the clk domain.
set_case_analysis 1 [get_ports test_mode]

source constraints/txps_environment.sdc

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# The tester drives and samples every port at 40% of the shift period, on
# the clock of the logic behind it.
source /opt/signoff/sdc.tcl

set at_clk  [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]
set budget  [expr {0.4 * [get_property [get_clocks clk] period]}]

set clk_inputs [get_ports {sym_data[*] sym_valid sym_frame sync_in_frame sync_in_swap sync_in_time[*]
                           rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                           scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$at_clk -max $budget $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs

set clk_outputs [get_ports {smp_data[*] smp_valid sync_out_frame sync_out_swap sync_out_time[*]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                            scan_out[5] scan_out[6]}]
set_output_delay {*}$at_clk -max $budget $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

set hclk_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*]
                            ahb_ready hresetn scan_in[7]}]
set_input_delay {*}$at_hclk -max $budget $hclk_inputs
set_input_delay {*}$at_hclk -min 0 $hclk_inputs

set hclk_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp scan_out[7]}]
set_output_delay {*}$at_hclk -max $budget $hclk_outputs
set_output_delay {*}$at_hclk -min 0 $hclk_outputs

source constraints/txps_crossings.sdc
