# =============================================================================
# flow.mk: synthesis, layout and equivalence tool commands
# =============================================================================

SYNTH_EXE   := gatesyn
PNR_EXE     := /usr/local/bin/laypnr
EQCHECK_EXE := eqcheck
SIM_EXE     := poppy

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The flow scripts run on laypnr, whose databases only laypnr reads, so the
# stage export runs there too. Pictures come from OpenROAD, from the DEF.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
PNR_CMD        = $(PNR_EXE) -exit

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIV_CMD = python3 tools/eqcheck.py

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(EQCHECK_EXE) --version; $(SIM_EXE) --version
