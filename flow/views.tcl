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

# The timer writes clock tree arcs of its own, from the registers and one
# clock pin of each SRAM. scripts/clock_tree_arcs.py replaces them by the
# arrivals measured below, which take in every SRAM clock pin.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name txps_$corner -cell_name txps $::env(VIEW_MODEL)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# -----------------------------------------------------------------------------
# Clock tree sinks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts clock_sinks.tcl]

# -----------------------------------------------------------------------------
# Clock insertion delay
# -----------------------------------------------------------------------------

# Arrivals with an ideal edge at the clock port, then at the transitions of
# the arcs' table. Each line of the table gives the earliest early and the
# latest late arrival of one edge.
set sinks [clock_sinks]
set table [open $::env(VIEW_OUT)/clock_tree_$corner.txt w]
puts $table [format "# %-5s %-4s %8s %8s %8s %6s" clock edge slew_ps min_ps max_ps sinks]
set insertion [open $::env(VIEW_OUT)/insertion_$corner.txt w]

foreach slew {0 10 20 40 80 160} {
    set_input_transition $slew [get_ports {clk hclk}]
    foreach clock {clk hclk} {
        set found [clock_arrivals $clock $sinks]
        foreach edge {rise fall} {
            set times [dict values [dict get $found $edge]]
            set early [lmap pair $times { lindex $pair 0 }]
            set late  [lmap pair $times { lindex $pair 1 }]
            puts $table [format "  %-5s %-4s %8.1f %8.2f %8.2f %6d" $clock $edge $slew \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $times]]

            # Mean insertion delay: rising edge, ideal clock, each sink midway
            # between its early and late arrival
            if {$slew == 0 && $edge eq "rise"} {
                set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $times])}]
                puts $insertion [format "%-4s %-5s %8.1f %8.1f %8.1f %6d" $corner $clock \
                    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late] [llength $times]]
            }
        }
    }
}
close $table
close $insertion
