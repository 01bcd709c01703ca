# =============================================================================
# clock_repair_1000.tcl: release repair, then the gated memory branches
# =============================================================================

source $::env(PROJECT_ROOT)/flow/clock_repair.tcl

# Memory branches 15 ps ahead of the mean register arrival, as in the grade
build_gated_memory_branches [expr {[mean_clock_arrival clk slow] - 15.0}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
