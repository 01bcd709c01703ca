# =============================================================================
# config.mk: flow settings of the txps macro
# =============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = txps
export DESIGN_NICKNAME = txps
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/txps/synth/txps.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(PROJECT_ROOT)/constraints/txps_flow.sdc

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# LVT comes first, so that the taps, tie cells, fillers and the buffers that
# the flow adds are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Setup is repaired at SS and hold at FF in one session, with the macros'
# typical views in both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export TARGET_UTILIZATION = 46
export CORE_MARGIN        = 4.32

# Outline frozen with the RTL. It is the one that the 46% starting
# utilization gave the floorplan netlist of run 12.
export DIE_AREA  = 0 0 223.560 111.780
export CORE_AREA = 4.320 4.320 219.240 107.460

export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/outline.tcl
export FASTROUTE_TCL       = $(PROJECT_ROOT)/flow/routing.tcl
export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/grid_straps.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Keep-out around every macro in um. The rows are cut this far from it.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_repair.tcl

# LVT buffers of large drive, and a bound on skew, without which the tree
# builder spends skew on timing.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 50

# Timing is repaired in the hook, once the port budgets follow the tree.
# The flow clears SDC_FILE before that, so the hook reads the file from here.
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC_FILE        = $(SDC_FILE)

# In ps, as the SDC
export HOLD_SLACK_MARGIN = 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The kit has no antenna rules, so these passes find nothing today. They stay
# so that a rule deck with antenna values is honoured.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# LVT fillers and decaps first, to which the platform adds the other
# flavours. The half-site filler is barred from the logic with the other
# *xp* cells, but gaps of one site need it.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_rc.tcl
