# =============================================================================
# grid_check.tcl: each supply net in one piece
# =============================================================================

# Stops the flow on a supply net with parts that reach no M9 pin.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
