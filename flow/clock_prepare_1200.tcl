# =============================================================================
# clock_prepare_1200.tcl: clock preparation of the grade
# =============================================================================

source $::env(PROJECT_ROOT)/flow/clock_prepare.tcl

# Gated memories
source $::env(PROJECT_ROOT)/flow/clock_gated_memories.tcl
detach_gated_memories
