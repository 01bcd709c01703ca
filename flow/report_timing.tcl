# =============================================================================
# report_timing.tcl: stage slack by corner and clock
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Port budgets follow the built tree, as in the flow from the clock tree on.
set ::clock_tree_built 1
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set parasitics $::env(REPORT_PARASITICS)
switch -glob $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    *.spef {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $parasitics
        }
    }
    default { utl::error FLW 920 "unknown parasitics $parasitics" }
}

# Worst slack, total negative slack and failing endpoints of one clock.
proc slack_summary {clock corner delay} {
    set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $worst]} {
        return [list 0.0 0.0 0]
    }
    set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -slack_max 0 \
                     -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    list [get_property [lindex $worst 0] slack] $total [llength $failing]
}

set report [open $::env(REPORT_OUT).txt w]
puts $report "# [file tail $::env(REPORT_SDC)], [file rootname [file tail $::env(REPORT_ODB)]], [file tail $parasitics]"
puts $report [format "%-6s %-6s %10s %11s %8s %10s %11s %8s" \
    corner clock setup_wns setup_tns failing hold_wns hold_tns failing]
foreach corner $::env(CORNERS) {
    foreach clock {clk hclk} {
        lassign [slack_summary $clock $corner max] setup_wns setup_tns setup_failing
        lassign [slack_summary $clock $corner min] hold_wns hold_tns hold_failing
        puts $report [format "%-6s %-6s %10.1f %11.1f %8d %10.1f %11.1f %8d" $corner $clock \
            $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
    }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
    > $::env(REPORT_OUT)_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} \
    > $::env(REPORT_OUT)_hold.txt
