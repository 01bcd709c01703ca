# =============================================================================
# config_1000.mk: flow settings of release 1.5 at 1.0 GHz
# =============================================================================

# Release 1.5 is built as the grade is, with its gated memory branches,
# BUFx8 tree, spare plan and grid straps, at the 1.0 GHz period. Only what
# differs from the grade is set below.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1200.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

export SDC_FILE = $(PROJECT_ROOT)/constraints/txps_flow_1000.sdc

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The sample ports keep about 100 ps at 1.0 GHz, so the sample registers
# need no early branch.
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_repair_1000.tcl

# The registers routed at 317.1 to 347.2 ps at SS with the grade's root aim
# of 350 ps (run 101), at 305.8 to 338.4 ps with 340 ps (run 102) and at
# 313.8 to 346.0 ps with 343 ps (run 103). 340 ps leaves the most room at
# both ends of the window.
export CLOCK_ROOT_TARGET_PS = 340

export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# The tree keeps every register inside the window without the grade's
# sizing of a late branch (runs 104 and 112).
export CLOCK_LATE_SINK_PS =
