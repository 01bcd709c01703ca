# =============================================================================
# clock_sinks.tcl: clock tree sinks and their arrivals
# =============================================================================

# The Liberty views and the flat timing both source this file, so that the
# clock tree arcs and the figures they are checked against count the same
# sinks.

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
