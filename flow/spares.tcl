# =============================================================================
# spares.tcl: spare cell clusters after detailed placement
# =============================================================================

# The clusters of release 1.1, 15 cells each within 20 um of every register,
# placed once the logic is legal so that they only fill gaps.
source $::env(PROJECT_ROOT)/flow/eco_spares.tcl
eco_spare_cells
