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
# Parasitics
# -----------------------------------------------------------------------------

# The timer keeps the reduced parasitics of a port's net when set_load changes
# after read_spef (10 fF timed as 5 fF, and 20 fF lost the wire), so the SPEF
# is read again after every change of the output load.
set spef_load [lindex $::env(PORT_LOADS) 0]
set_load $spef_load $outputs
read_spef $::env(PORT_SPEF)

# -----------------------------------------------------------------------------
# Driver slew
# -----------------------------------------------------------------------------

# The chip's port driver, with a 0 ps edge at its input as the SDC gives it,
# drives a spare net loaded like the median data input: its own pins and
# wire and the 5 fF of top wire that the SDC puts on every input. A driving
# cell on the ports themselves would stay, and set_input_transition could
# not change their slew after it.
set input_loads {}
foreach port $inputs {
    with_output_to_variable text [list report_net [get_full_name $port]]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no capacitance of the net at [get_full_name $port]"
    }
    lappend input_loads [expr {$high eq "" ? $low : $high}]
}
set median [lindex [lsort -real $input_loads] [expr {[llength $input_loads] / 2}]]
set driver [lindex [get_lib_cells */$::env(PORT_DRIVER)] 0]
set driver_out [get_name [lindex [get_lib_pins -of_objects $driver -filter "direction == output"] 0]]
make_instance driver_probe $driver
make_net driver_probe_load
connect_pin driver_probe_load driver_probe/$driver_out
set_load $median [get_nets driver_probe_load]
set probe [get_pins driver_probe/$driver_out]
set driver_slew [format %.1f [expr {max([get_property $probe slew_max_rise], [get_property $probe slew_max_fall])}]]
delete_instance driver_probe
delete_net driver_probe_load
puts [format "driver %s into %.2f fF (median of %.2f to %.2f): %.1f ps" $::env(PORT_DRIVER) $median \
    [tcl::mathfunc::min {*}$input_loads] [tcl::mathfunc::max {*}$input_loads] $driver_slew]

# -----------------------------------------------------------------------------
# Table points
# -----------------------------------------------------------------------------

# Data input slew, clock pin slew and output load of each point. The first
# point is the ideal edge. The others take the driver's slew or the slow one
# at the data inputs and the driver's slew at clk and hclk, first at the
# first load and then at the others, which keeps the SPEF reads to one a load.
set points [list [list 0.0 0.0 $spef_load]]
foreach load $::env(PORT_LOADS) {
    foreach slew [list $driver_slew $::env(PORT_SLOW_SLEW)] {
        lappend points [list $slew $driver_slew $load]
    }
}

proc set_point {point} {
    lassign $point data_slew clock_slew load
    set_input_transition $data_slew $::inputs
    set_input_transition $clock_slew $::clock_ports
    if {$load != $::spef_load} {
        set_load $load $::outputs
        read_spef $::env(PORT_SPEF)
        set ::spef_load $load
    }
}

# -----------------------------------------------------------------------------
# Worst path of each port and clock
# -----------------------------------------------------------------------------

set report [open $::env(PORT_OUT) w]
puts $report "# data_slew_ps clock_slew_ps load_ff port clock kind ps"

proc worst_paths {report point port launch kind delay direction} {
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
        puts $report [format "%s %s %s %s %.2f" $point [get_full_name $port] $clock $kind $value]
    }
}

# -----------------------------------------------------------------------------
# Clock tree paths
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_sinks.tcl]

# Earliest early and latest late arrival of each edge of the clock over the
# sinks that it reaches
proc clock_tree {clock sinks} {
    set tree {}
    dict for {edge pins} [clock_arrivals $clock $sinks] {
        set times [dict values $pins]
        set early [lmap pair $times { lindex $pair 0 }]
        set late  [lmap pair $times { lindex $pair 1 }]
        dict set tree $edge [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    return $tree
}

# -----------------------------------------------------------------------------
# Points
# -----------------------------------------------------------------------------

# One clock at a time, so that paths between the clocks hide none within one.
set sinks [clock_sinks]
foreach point $points {
    set_point $point
    foreach clock {clk hclk} {
        set_input_delay  0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        foreach port $inputs {
            worst_paths $report $point $port $clock setup max -from
            worst_paths $report $point $port $clock hold  min -from
        }
        foreach port $outputs {
            worst_paths $report $point $port $clock out_max max -to
            worst_paths $report $point $port $clock out_min min -to
        }
        dict for {edge limits} [clock_tree $clock $sinks] {
            lassign $limits early late
            puts $report [format "%s %s %s tree_min %.2f" $point $clock $edge $early]
            puts $report [format "%s %s %s tree_max %.2f" $point $clock $edge $late]
        }
    }
}
close $report
