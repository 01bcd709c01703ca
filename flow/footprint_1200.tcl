# =============================================================================
# footprint_1200.tcl: pins, then the layout's dont-use list
# =============================================================================

source $::env(PROJECT_ROOT)/flow/pins.tcl

# The floorplan step repairs timing right after this hook without a dont-use
# list of its own. With one endpoint missing in the grade's netlist it swapped
# 48,229 cells to RVT there (run 65), which the layout bars.
set_dont_use $::env(DONT_USE_CELLS)
