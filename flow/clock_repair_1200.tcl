# =============================================================================
# clock_repair_1200.tcl: port register branch, then the release's repair
# =============================================================================

# The sample register gates and smp_valid leave the tree two buffers up, so
# that the sample ports start near the mean arrival. The feeding stage has
# more than 80 ps of placed slack to give (run record 18).
source $::env(PROJECT_ROOT)/flow/clock_early.tcl
clock_port_branch {u_output.sample*.u_gate_slot.u_icg u_output.smp_valid*} 2

source $::env(PROJECT_ROOT)/flow/clock_repair.tcl
