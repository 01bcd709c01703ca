# =============================================================================
# txps_crossings.sdc: asynchronous reset and clk-hclk crossings
# =============================================================================

# Each crossing is bounded to one clk period from its launching register to
# its capturing register, clock latency aside, and has no hold check.
set crossing_limit [get_property [get_clocks clk] period]

# -----------------------------------------------------------------------------
# rst_n into u_sync_reset
# -----------------------------------------------------------------------------

set reset_first [get_pins {u_sync_reset.stage1*/D}]

# rst_n is asynchronous to clk and reaches only the first synchronizer stage
# while test_mode is low.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports rst_n] -to $reset_first

# The first stage may go metastable by design, so it takes no hold check.
set_false_path -hold -from [get_ports rst_n] -to $reset_first

# -----------------------------------------------------------------------------
# hclk to clk: request and reset-seen levels, request word
# -----------------------------------------------------------------------------

set request_level [get_cells {u_cdc.request$* u_cdc.reset_seen$*}]
set request_first [get_pins {u_cdc.u_sync_request.stage1*/D u_cdc.u_sync_reset_seen.stage1*/D}]

# The request and reset-seen levels cross through their own two-stage
# synchronizers.
set_max_delay $crossing_limit -ignore_clock_latency -from $request_level -to $request_first

# Synchronizer first stage, no hold check.
set_false_path -hold -from $request_level -to $request_first

set request_word [get_cells {u_cdc.request_addr* u_cdc.request_write* u_cdc.request_wdata*}]
set request_copy [get_pins {u_cdc.access_addr*/D u_cdc.access_write*/D u_cdc.access_wdata*/D}]

# The request word is held while the request is high and copied on the clk
# side only after the synchronized request has risen.
set_max_delay $crossing_limit -ignore_clock_latency -from $request_word -to $request_copy

# The copy loads only once the word has been still for two clk cycles.
set_false_path -hold -from $request_word -to $request_copy

# -----------------------------------------------------------------------------
# clk to hclk: status levels, reset query and response word
# -----------------------------------------------------------------------------

set status_levels [get_cells {u_cdc.acknowledge$* u_cdc.busy$* u_cdc.ready$* u_cdc.reset_query$*}]
set status_first  [get_pins {u_cdc.u_sync_acknowledge.stage1*/D u_cdc.u_sync_busy.stage1*/D
                             u_cdc.u_sync_ready.stage1*/D u_cdc.u_sync_reset_query.stage1*/D}]

# Acknowledge, busy, ready and the reset query cross through their own
# two-stage synchronizers.
set_max_delay $crossing_limit -ignore_clock_latency -from $status_levels -to $status_first

# Synchronizer first stages, no hold check.
set_false_path -hold -from $status_levels -to $status_first

set response_word [get_cells {u_cdc.response_error* u_cdc.response_rdata*}]

# The response word is held from before the acknowledge rises until the next
# transfer, and the AHB slave reads it only after the synchronized
# acknowledge, so every hclk register it reaches is a qualified endpoint.
set_max_delay $crossing_limit -ignore_clock_latency -from $response_word -to [get_clocks hclk]

# The slave reads the word two hclk cycles after it settled.
set_false_path -hold -from $response_word -to [get_clocks hclk]
