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

# The sinks are the register clock pins and every clock pin of the SRAMs.
# all_registers gives one clock pin of each SRAM only (rclk, not wclk, of the
# register files), so the SRAM pins are added by their Liberty clock flag.
# Clock gates and any cell that passes a clock on are no sinks.
proc clock_sinks {} {
    set pins [all_registers -clock_pins]
    foreach memory [get_lib_cells -quiet -filter "is_memory" */*] {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [get_name $memory]"] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property [$pin liberty_port] is_clock] && [lsearch -exact $pins $pin] < 0} {
                    lappend pins $pin
                }
            }
        }
    }
    set sinks {}
    foreach pin $pins {
        set passes 0
        foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            if {[sta::is_clock $out]} { set passes 1 }
        }
        if {!$passes} { lappend sinks $pin }
    }
    return $sinks
}

# Early and late arrival of the clock's rising and falling edge at each sink
# that the clock reaches, counted from that edge at the clock port.
proc clock_arrivals {clock sinks} {
    set edges [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }]
    set found {}
    foreach pin $sinks {
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        foreach edge {rise fall} mark {{\^} v} time $edges {
            if {[regexp "\\($clock $mark\\) r (\\S+) f (\\S+)" $text -> rise fall]
                && [scan [set $edge] %f:%f early late] == 2} {
                dict set found $edge [get_full_name $pin] [list [expr {$early - $time}] [expr {$late - $time}]]
            }
        }
    }
    return $found
}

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
