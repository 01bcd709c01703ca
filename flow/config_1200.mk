# =============================================================================
# config_1200.mk: flow settings of the 1.2 GHz grade
# =============================================================================

# The grade starts from the settings and floorplan of release 1.2. Only
# what differs is set below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

export SDC_FILE = $(PROJECT_ROOT)/constraints/txps_flow_1200.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/footprint_1200.tcl

# The floorplan step's repair times the netlist with ideal clocks, where the
# sample ports miss until the early branch is built, and at the margin of 40
# ps below it upsized 3,304 cells and swapped 2,632 to SLVT (run 66), all
# counted in the starting utilization. The synthesis buffers are taken out
# instead, as the flow offers, and placement repairs with estimated wires.
export REMOVE_ABC_BUFFERS = 1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The spare plan of release 1.1, which that release added by ECO
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/spares.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The clock buffers are BUFx8. With BUFx12 alone they drew 6.57 mW at TT,
# with BUFx8 5.58 mW and a skew of 27 ps; with BUFx4 to BUFx12, which the
# tree builder sizes by load, 5.38 mW but a skew of 39 to 54 ps (run
# record 20). The root buffers step by about 22 ps on placement estimates.
# With the RTL of release 1.6 the BUFx8 tree routed 10 to 20 ps ahead of
# the estimate, so the root aimed at 350 ps. With the crossing of release
# 1.7 four root buffers landed at 349.4 ps and the registers' mean at 345.6
# ps at SS, and 1,082 sinks lay past 350 ps (run 127), so the root aims at
# 330 ps, which three buffers meet at 327.2 ps.
export CTS_ARGS = -buf_list BUFx8_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 50
export CLOCK_ROOT_TARGET_PS = 330

export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/clock_prepare_1200.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_repair_1200.tcl

# Repair after the tree aims 25 ps past every setup requirement, taking
# SLVT cells where sizing and buffering with LVT fall short (run record 18).
# At 40 ps the sign-off read +52.3 ps at SS (run 84), and 25 ps took
# 0.12 mW off the power at delay 64 for 7.6 ps of setup (run record 20).
export SETUP_SLACK_MARGIN = 25

# Hold repair after the tree aims at the margin that repair after routing
# keeps (flow/grade.mk). At 20 ps it inserted 4,395 hold buffers, most on
# scan links, which drew 1.11 mW at TT; at 12 ps 2,238 drew 0.70 mW (run
# record 20).
export HOLD_SLACK_MARGIN = 12

# A branch that holds registers routed more than 9 ps after the mean
# register arrival gets larger buffers after repair (flow/route_repair.tcl),
# which keeps them 1 ps inside the window at a mean of 340 ps. The registers
# at the west end came up to 15.3 ps after it, at 354.9 ps (run 112), while
# the earliest sinks lie 24 ps before it.
export CLOCK_LATE_SINK_PS = 9

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# M5 and M6 VSS straps over the bulk-delay files, under the fixed M9 pitch
# (run record 18)
export GRID_FILE_STRAPS = 1
