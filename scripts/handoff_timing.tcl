# =============================================================================
# handoff_timing.tcl: final netlist timed with a written SDC alone
# =============================================================================

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design txps
read_spef $::env(HANDOFF_SPEF)

# Nothing else is set here: no tree flag, helper or propagated clocks, so
# that the file must carry all of it.
read_sdc $::env(HANDOFF_SDC)

source [file join [file dirname [info script]] sdc_summary.tcl]
