# =============================================================================
# report_place.tcl: placed setup slack by clock, worst paths
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb $::env(REPORT_SDC)
estimate_parasitics -placement

set report [open $::env(REPORT_OUT).txt w]
puts $report "# [file tail $::env(REPORT_SDC)], placed, SS, ideal clocks"
puts $report [format "%-6s %10s %12s %9s" clock wns_ps tns_ps failing]

foreach clock {clk hclk} {
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set failing [find_timing_paths -path_group $clock -path_delay max -slack_max 0 \
                     -group_path_count 1000000 -endpoint_path_count 1]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "%-6s %10.1f %12.1f %9d" $clock $wns $tns [llength $failing]]
}

puts $report ""
puts $report [format "%-6s %9s %7s %9s  %s" clock slack_ps stages delay_ps "start -> end"]
foreach clock {clk hclk} {
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 10 \
                      -endpoint_path_count 1] {
        set points [get_property $path points]
        set stages [expr {([llength $points] - 1) / 2}]
        set start  [get_full_name [get_property [lindex $points 0] pin]]
        set end    [get_full_name [get_property $path endpoint]]
        set delay  [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts $report [format "%-6s %9.1f %7d %9.1f  %s -> %s" $clock [get_property $path slack] $stages $delay $start $end]
    }
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $::env(REPORT_OUT)_paths.txt
