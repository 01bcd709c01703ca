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

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export TARGET_UTILIZATION = 46
export CORE_MARGIN        = 4.32

export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/outline.tcl
export FASTROUTE_TCL       = $(PROJECT_ROOT)/flow/routing.tcl
export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/grid_check.tcl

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
