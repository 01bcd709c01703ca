# =============================================================================
# views.tcl: abstract LEF and one corner's Liberty view
# =============================================================================

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# Port budgets follow the built tree, as in the flow from the clock tree on.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
write_timing_model -library_name txps_$corner -cell_name txps $::env(VIEW_OUT)/txps_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# -----------------------------------------------------------------------------
# Clock insertion delay
# -----------------------------------------------------------------------------

# The sink list comes from the sign-off helper that the SDC sources, so the
# figures are those of the port budgets.
set insertion [open $::env(VIEW_OUT)/insertion_$corner.txt w]
foreach clock {clk hclk} {
    set found [::clock_arrival::sinks $clock]
    set pins [dict get $found [lindex [dict keys $found] 0]]
    set times [dict values $pins]
    puts $insertion [format "%-4s %-5s %8.1f %8.1f %8.1f %6d" $corner $clock \
        [tcl::mathfunc::min {*}$times] [::clock_arrival::mean $pins] [tcl::mathfunc::max {*}$times] [llength $times]]
}
close $insertion
