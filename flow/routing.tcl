# =============================================================================
# routing.tcl: signal and clock routing layers
# =============================================================================

# M1 holds the cell pins and rails, and M8 and M9 carry the power grid, so
# signals take M2 to M7 and clocks M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

set_global_routing_layer_adjustment M2-M7 0.25
