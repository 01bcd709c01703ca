# =============================================================================
# port_timing.tcl: port checks and clock-to-output of the flat macro
# =============================================================================

foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design txps

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# -----------------------------------------------------------------------------
# Ports against the clock edge
# -----------------------------------------------------------------------------

# Every port is timed from or to the clock port's own edge with no budget and
# no uncertainty, as the Liberty view states it. The SDC must hold no port
# delays, because OpenSTA cannot remove one that names a reference pin.
set clock_ports [get_ports {clk hclk}]
set inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} { lappend inputs $port }
}
set outputs [all_outputs]

set_clock_uncertainty 0 [all_clocks]

# -----------------------------------------------------------------------------
# Worst path of each port and clock
# -----------------------------------------------------------------------------

set report [open $::env(PORT_OUT) w]
puts $report "# port clock kind ps"

proc worst_paths {report port launch kind delay direction} {
    set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
        set clock [get_name [get_property $path endpoint_clock]]
        if {$clock ne $launch || [get_name [get_property $path startpoint_clock]] ne $launch} continue
        set period [get_property [get_clocks $clock] period]
        set slack [get_property $path slack]
        switch $kind {
            setup   { set value [expr {$period - $slack}] }
            hold    { set value [expr {-$slack}] }
            out_max { set value [expr {$period - $slack}] }
            out_min { set value $slack }
        }
        if {[dict exists $worst $clock]} {
            set held [dict get $worst $clock]
            if {$kind eq "out_min" ? $value >= $held : $value <= $held} continue
        }
        dict set worst $clock $value
    }
    dict for {clock value} $worst {
        puts $report [format "%s %s %s %.2f" [get_full_name $port] $clock $kind $value]
    }
}

# One clock at a time, so that paths between the clocks hide none within one.
foreach clock {clk hclk} {
    set_input_delay  0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
        worst_paths $report $port $clock setup max -from
        worst_paths $report $port $clock hold  min -from
    }
    foreach port $outputs {
        worst_paths $report $port $clock out_max max -to
        worst_paths $report $port $clock out_min min -to
    }
}
close $report
