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

# The SRAM clock buffers hang on a register leaf's parent net, which left
# the second bulk-delay file 33 ps behind the mean arrival and over the
# 350 ps ceiling (run 63), as in release 1.0. Two levels up, as release 1.1
# took them, put the tap stores at 293.4 ps (run 65), so they go one level
# up, and repair runs again.
eco_sram_clock 1
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
