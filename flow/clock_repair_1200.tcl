# =============================================================================
# clock_repair_1200.tcl: port register branches, then the release's repair
# =============================================================================

# The sample register gates and smp_valid leave the tree one buffer up, so
# that the sample ports start near the mean arrival. Two buffers up put
# smp_valid at 288.9 ps (run 63) and sample registers at 282.1 ps (run 64),
# under the tree's 300 ps floor.
source $::env(PROJECT_ROOT)/flow/clock_early.tcl
set early_buffers [clock_port_branch {u_output.sample*.u_gate_slot.u_icg u_output.smp_valid*} 1]

# A shift path from an early flop into a later one would need hold buffers
# worth the branch's lead, so those flops end their chains.
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl
restitch_early $early_buffers $::env(RESULTS_DIR)/scan_chains.txt
estimate_parasitics -placement
repair_design

source $::env(PROJECT_ROOT)/flow/clock_repair.tcl

# Each memory's gate and buffer land 15 ps ahead of the mean register
# arrival on placement estimates, since routing brought the registers 23 ps
# earlier and the memory pins only 10 ps (run record 20). Repair then runs
# again.
build_gated_memory_branches [expr {[mean_clock_arrival clk slow] - 15.0}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
