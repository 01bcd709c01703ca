# =============================================================================
# report_classes.tcl: setup and hold slack by path class
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Port budgets follow the tree once it is built, as in the flow.
set tree_built [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
if {$tree_built} {
    set ::clock_tree_built 1
}
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set parasitics $::env(REPORT_PARASITICS)
switch -glob $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    *.spef {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $parasitics
        }
    }
    default { utl::error FLW 930 "unknown parasitics $parasitics" }
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# The first pattern that matches a path's start or end names its class.
# Ports come first, then the static configuration, the memories and the
# pipeline stages in data-flow order.
set classes {
    reset_port    {start {^rst_n$}}
    test_port     {start {^(scan_en|test_mode|scan_in)}}
    sample_port   {end   {^smp_}}
    sync_bus      {start {^sync_in_}}
    sync_bus      {end   {^sync_out_}}
    symbol_port   {start {^sym_}}
    ahb           {start {^ahb_}}
    ahb           {end   {^ahb_}}
    configuration {start {^u_regs\.cfg_}}
    configuration {end   {^u_regs\.}}
    sram          {start {^u_(tap_store|bulk_delay)\.u_(ram|file)}}
    sram          {end   {^u_(tap_store|bulk_delay)\.u_(ram|file)}}
    taps          {end   {^u_(taps|tap_store)\.}}
    input         {end   {^u_(input|bulk_delay|window)\.}}
    stage1        {end   {\.stage1\.held|held_negations}}
    stage2        {end   {\.stage2\.held}}
    final_adder   {end   {\.total\[}}
    output        {end   {^u_output\.}}
}
set class_order {stage1 stage2 final_adder output configuration taps input sram symbol_port sample_port
                 sync_bus ahb reset_port test_port other}

proc path_class {path} {
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    set end   [get_full_name [get_property $path endpoint]]
    foreach {name rule} $::classes {
        lassign $rule side pattern
        if {[regexp $pattern [set $side]]} {
            return $name
        }
    }
    return other
}

# Worst path to every endpoint of a clock, or of every clock
proc endpoint_paths {delay scene {clock ""}} {
    set group [expr {$clock eq "" ? {} : [list -path_group $clock]}]
    find_timing_paths {*}$group -path_delay $delay -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint
}

set report [open $::env(REPORT_OUT).txt w]
set stage [file rootname [file tail $::env(REPORT_ODB)]]
puts $report "# [file tail $::env(REPORT_SDC)], $stage, $parasitics, [expr {$tree_built ? {propagated} : {ideal}}] clocks"

# -----------------------------------------------------------------------------
# Setup at SS and hold at FF by class
# -----------------------------------------------------------------------------

foreach {check delay scene} {setup max slow hold min fast} {
    set summary [dict create]
    foreach name $class_order {
        dict set summary $name [list 0 0 "" 0.0]
    }
    foreach path [endpoint_paths $delay $scene] {
        set slack [get_property $path slack]
        set name [path_class $path]
        lassign [dict get $summary $name] count failing worst total
        incr count
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        dict set summary $name [list $count $failing $worst $total]
    }
    puts $report ""
    puts $report "$check at [expr {$scene eq {slow} ? {SS} : {FF}}], worst path to each endpoint"
    puts $report [format "%-14s %9s %8s %10s %11s" class endpoints failing wns_ps tns_ps]
    dict for {name figures} $summary {
        lassign $figures count failing worst total
        if {$count} {
            puts $report [format "%-14s %9d %8d %10.1f %11.1f" $name $count $failing $worst $total]
        }
    }
}

# -----------------------------------------------------------------------------
# Histogram of clk endpoints at SS
# -----------------------------------------------------------------------------

set bin 25.0
set bins [dict create]
foreach path [endpoint_paths max slow clk] {
    set low [expr {$bin * floor([get_property $path slack] / $bin)}]
    dict incr bins [expr {int($low)}]
}
puts $report ""
puts $report "clk endpoints at SS by setup slack, bins of [expr {int($bin)}] ps"
puts $report [format "%-16s %9s" slack_ps endpoints]
set above 0
foreach low [lsort -integer [dict keys $bins]] {
    if {$low >= 200} {
        incr above [dict get $bins $low]
        continue
    }
    puts $report [format "%-16s %9d" "$low to [expr {$low + int($bin)}]" [dict get $bins $low]]
}
puts $report [format "%-16s %9d" "200 and more" $above]

# -----------------------------------------------------------------------------
# Composition of the worst clk paths at SS
# -----------------------------------------------------------------------------

# Clock arrival at a register's clock pin, late for a launch and early for
# a capture, from report_arrival as scripts/clock_sinks.tcl reads it.
proc clock_arrival {pin kind} {
    if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> instance]} {
        return ""
    }
    set clock_pin [get_pins -quiet $instance/CLK]
    if {$clock_pin eq ""} {
        return ""
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 2 $clock_pin]
    if {![regexp {\(clk \^\) r (\S+) f} $text -> window] || [scan $window %f:%f early late] != 2} {
        return ""
    }
    expr {$kind eq "late" ? $late : $early}
}

set mean [expr {$tree_built ? [mean_clock_arrival clk slow] : 0.0}]
puts $report ""
puts $report "worst clk paths at SS; clock arrivals against the mean arrival of [format %.1f $mean] ps"
puts $report [format "%-13s %8s %7s %7s %7s %7s %7s  %s" class slack_ps cells cell_ps wire_ps launch capture "start -> end"]
set shown [dict create]
foreach path [endpoint_paths max slow clk] {
    set name [path_class $path]
    if {[dict exists $shown $name] && [dict get $shown $name] >= 3} {
        continue
    }
    if {[get_property $path slack] > 0 && [dict size $shown] >= 6} {
        break
    }
    dict incr shown $name
    set points [get_property $path points]
    set cell 0.0
    set wire 0.0
    set cells 0
    set previous ""
    foreach point $points {
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[[get_property $point pin] is_driver]} {
                set cell [expr {$cell + $step}]
                incr cells
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $arrival
    }
    set launch  [clock_arrival [get_property [lindex $points 0] pin] late]
    set capture [clock_arrival [get_property $path endpoint] early]
    set launch  [expr {$launch eq "" ? "--" : [format %.1f [expr {$launch - $mean}]]}]
    set capture [expr {$capture eq "" ? "--" : [format %.1f [expr {$capture - $mean}]]}]
    puts $report [format "%-13s %8.1f %7d %7.1f %7.1f %7s %7s  %s -> %s" $name [get_property $path slack] $cells \
        $cell $wire $launch $capture [get_full_name [get_property [lindex $points 0] pin]] \
        [get_full_name [get_property $path endpoint]]]
}

# -----------------------------------------------------------------------------
# Sample registers
# -----------------------------------------------------------------------------

# The sample registers end the output stage and start the sample ports, so
# the two are shown side by side, with the static shift setting apart.
set samples [get_cells -quiet u_output.sample*]
set sets [list \
    "cfg_shift to sample registers" [list -from [get_cells -quiet u_regs.cfg_shift*] -to $samples] \
    "any start to sample registers" [list -to $samples] \
    "sample registers to smp ports" [list -from $samples -to [get_ports smp_*]]]
puts $report ""
puts $report "sample registers at SS"
puts $report [format "%-32s %10s" paths wns_ps]
foreach {label selection} $sets {
    set worst [find_timing_paths {*}$selection -path_delay max -scenes slow -group_path_count 1]
    set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts $report [format "%-32s %10s" $label $slack]
}

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------

# Each SLVT cell counts for the class of the worst setup path through it,
# taken from the worst path to every endpoint, worst first.
set slvt_class [dict create]
foreach path [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} \
                  [endpoint_paths max slow]] {
    set name [path_class $path]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_driver] || [$pin is_top_level_port]} {
            continue
        }
        set inst [$pin instance]
        set full [get_full_name $inst]
        if {![dict exists $slvt_class $full] && [string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
            dict set slvt_class $full $name
        }
    }
}
set slvt_counts [dict create]
dict for {inst name} $slvt_class {
    dict incr slvt_counts $name
}

set flavours [dict create L 0 R 0 SL 0 other 0]
set all 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr all
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours other
    }
}
puts $report ""
puts $report [format "cells %d: LVT %d, RVT %d, SLVT %d (%.2f%%), other %d" $all [dict get $flavours L] \
    [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $all}] \
    [dict get $flavours other]]
puts $report ""
puts $report "SLVT cells by the class of the worst setup path through them"
puts $report [format "%-14s %7s" class cells]
set on_paths 0
foreach name $class_order {
    if {[dict exists $slvt_counts $name]} {
        puts $report [format "%-14s %7d" $name [dict get $slvt_counts $name]]
        incr on_paths [dict get $slvt_counts $name]
    }
}
puts $report [format "%-14s %7d" "on no path" [expr {[dict get $flavours SL] - $on_paths}]]
close $report
