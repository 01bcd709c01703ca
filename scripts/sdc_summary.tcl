# =============================================================================
# sdc_summary.tcl: slack by path group, endpoint and port
# =============================================================================

set summary [open $::env(SUMMARY_OUT) w]
puts $summary "# kind name side count worst_ps total_ps"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $summary [format "clock %s period 1 %.4f 0" $clock [get_property [get_clocks $clock] period]]
}

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------

# Every endpoint's worst slack in each group, counted and summed, so that a
# lost exception or case analysis shows even where the worst path stays.
set endpoints [sta::endpoints]
foreach group [lsort [sta::path_group_names]] {
    foreach side {max min} {
        set count 0
        set worst ""
        set total 0.0
        foreach pin $endpoints {
            set slack [sta::endpoint_slack $pin $group $side]
            if {$slack > 1e29} {
                continue
            }
            incr count
            set total [expr {$total + $slack}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$count} {
            puts $summary [format "group %s %s %d %.4f %.4f" [string map {" " _} $group] $side $count $worst $total]
        }
    }
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# A port that loses its budget goes untimed, which the endpoint figures need
# not show. A port held by case analysis is shown as constant, because the
# timer still gives it a slack although no path starts there.
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports $port]]]
    foreach side {max min} {
        set slack [get_property [get_ports $port] slack_$side]
        if {$value in {0 1}} {
            puts $summary [format "port %s %s 0 constant_%s 0" $port $side $value]
        } elseif {$slack eq "" || $slack > 1e29} {
            puts $summary [format "port %s %s 0 untimed 0" $port $side]
        } else {
            puts $summary [format "port %s %s 1 %.4f 0" $port $side $slack]
        }
    }
}

puts $summary "# end"
close $summary
