# =============================================================================
# layout_eco.tcl: the last metal rules, mended on the routed database
# =============================================================================

# Two faults of the kit's rules that the router and the grid generator do
# not see are mended here, on the database that the final layout starts
# from. No cell is added, moved or resized.
#
# 1. M7 width. The bulk-delay files' grid joins each M6 strap to the M9
#    strap above it through M7 and M8 with cut arrays at a pitch of 0.34 um
#    (flow/pdn.tcl), so that the V6 bars keep their spacing. The M7 to M8
#    array takes three columns at that pitch, and its M7 pad is 0.712 um
#    wide, past the kit's 0.64 um for M7 (M7.W.2). Its columns close up
#    until its M7 pad is the M6 to M7 array's below it (0.628 um), and its
#    M8 enclosure grows by as much, so that the M8 pad stays as it was. All
#    nine cuts stay. The router kept its tracks off the wider pad, so no
#    wire moves.
# 2. M2 and M3 line ends. flow/line_end_rules.lef gives the router the
#    kit's spacing at line ends. The markers that the rule check then finds
#    are mended in place, and the nets of those that remain are routed
#    again, until none is left.
#
# The layout is then extracted and its worst slacks reported. Hold is
# repaired as after route repair if any end lies below the hold margin.

source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(REPAIR_OUT)
set_thread_count $::env(NUM_CORES)

source $::env(PROJECT_ROOT)/flow/repair_common.tcl
source $::env(PROJECT_ROOT)/flow/routing.tcl

# -----------------------------------------------------------------------------
# 1. M7 width of the grid's cut arrays
# -----------------------------------------------------------------------------

set m7_limit [expr {round(0.64 * $dbu)}]

proc layer_extent {via layer} {
    set edges {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend edges [$box xMin] [$box xMax]
        }
    }
    if {![llength $edges]} {
        return {}
    }
    set edges [lsort -integer $edges]
    return [list [lindex $edges 0] [lindex $edges end]]
}

# Places of each block via in the supply nets' special wires
set places {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
                dict lappend places [[$box getBlockVia] getName] [$box getViaXY]
            }
        }
    }
}

set mended 0
foreach via [$block getVias] {
    set m7 [layer_extent $via M7]
    if {$m7 eq "" || [lindex $m7 1] - [lindex $m7 0] <= $m7_limit} {
        continue
    }
    set name [$via getName]
    if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M7"} {
        utl::error FLW 860 "eco: via $name has an M7 pad [expr {[lindex $m7 1] - [lindex $m7 0]}] wide and no M7 to M8 array parameters"
    }
    if {![dict exists $places $name]} {
        utl::error FLW 861 "eco: via $name is placed in no supply wire"
    }
    # The M6 to M7 arrays at the same places set the pad width
    set points [lsort -unique [dict get $places $name]]
    set widths {}
    dict for {other at} $places {
        set below [$block findVia $other]
        if {$other eq $name || [[$below getTopLayer] getName] ne "M7"} {
            continue
        }
        foreach point [lsort -unique $at] {
            if {$point in $points} {
                set extent [layer_extent $below M7]
                lappend widths [expr {[lindex $extent 1] - [lindex $extent 0]}]
            }
        }
    }
    set widths [lsort -unique -integer $widths]
    if {[llength $widths] != 1 || [lindex $widths 0] > $m7_limit} {
        utl::error FLW 862 "eco: via $name stands on M6 to M7 arrays with M7 pads of [join $widths {, }] (need one width within $m7_limit)"
    }
    set width  [lindex $widths 0]
    set params [$via getViaParams]
    set cols   [$params getNumCutCols]
    set cut    [$params getXCutSize]
    set inner  [expr {$width - 2 * [$params getXBottomEnclosure] - $cols * $cut}]
    set m8     [layer_extent $via M8]
    set min_spacing [expr {round([[$tech findLayer V7] getSpacing])}]
    if {$cols < 2 || $inner % ($cols - 1) != 0 || $inner / ($cols - 1) < $min_spacing} {
        utl::error FLW 863 "eco: via $name: $cols columns of $cut fit no spacing of V7 in an M7 pad of $width"
    }
    set spacing [expr {$inner / ($cols - 1)}]
    set array   [expr {$cols * $cut + ($cols - 1) * $spacing}]
    $params setXCutSpacing $spacing
    $params setXTopEnclosure [expr {([lindex $m8 1] - [lindex $m8 0] - $array) / 2}]
    $via setViaParams $params
    set new7 [layer_extent $via M7]
    set new8 [layer_extent $via M8]
    if {[lindex $new7 1] - [lindex $new7 0] != $width || $new8 ne $m8} {
        utl::error FLW 864 "eco: via $name came out with M7 $new7 and M8 $new8 (aimed at $width and $m8)"
    }
    utl::info FLW 865 "eco: via $name at [llength $points] places: M7 pad [expr {[lindex $m7 1] - [lindex $m7 0]}] -> $width, V7 spacing [expr {$spacing}], M8 pad kept"
    incr mended
}

# Every block via now within the width
foreach via [$block getVias] {
    set m7 [layer_extent $via M7]
    if {$m7 ne "" && [lindex $m7 1] - [lindex $m7 0] > $m7_limit} {
        utl::error FLW 866 "eco: via [$via getName] still has an M7 pad past $m7_limit"
    }
}
utl::info FLW 867 "eco: $mended cut arrays mended for the M7 width"

# -----------------------------------------------------------------------------
# 2. Line ends of M2 and M3
# -----------------------------------------------------------------------------

read_rule_lef $::env(PROJECT_ROOT)/flow/line_end_rules.lef

# The markers of a rule check's report: {type sources layer x1 y1 x2 y2}
proc markers {report} {
    set found {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {srcs: (.*)} $line -> sources]} {
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend found [list $type $sources $layer $x1 $y1 $x2 $y2]
        }
    }
    close $file
    return $found
}

proc marker_count {report} {
    return [llength [markers $report]]
}

# Signal nets named in a rule check's report
proc marker_nets {report} {
    set nets {}
    foreach marker [markers $report] {
        foreach source [lindex $marker 1] {
            if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
    }
    return [dict keys $nets]
}

# A line end that faces the abstract of a macro with no drawn layout (an
# edge of its blockage, a long edge) at 25 nm or more meets the kit's rule
# (S.2); the rule file's 26 nm is for the ends of wires on adjacent tracks.
proc meets_kit_rule {marker} {
    lassign $marker type sources layer x1 y1 x2 y2
    if {$type ne "Lef58SpacingEndOfLine" || [llength $sources] != 2} {
        return 0
    }
    set macros 0
    foreach source $sources {
        if {[regexp {^inst:(.*)$} $source -> name]} {
            set plain [string map {\\ {}} $name]
            foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
                set inst [[ord::get_db_block] findInst $candidate]
                if {$inst ne "NULL"} {
                    break
                }
            }
            if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
                incr macros
            }
        }
    }
    set gap [expr {round(1000 * min($x2 - $x1, $y2 - $y1))}]
    expr {$macros == 1 && $gap >= 25}
}

# Mending in place moves a few wire ends and adds some 20 um of wire to
# 532 mm; rerouting a whole net may take a longer way. So the markers are
# mended in place for as long as that lowers their count, three times at
# most, and only the nets of those left are routed again.
set report $out/rules_start.rpt
drt::check_drc -output_file $report
utl::info FLW 868 "eco: [marker_count $report] markers under the line-end rules"
for {set round 1} {$round <= 3 && [marker_count $report] > 0} {incr round} {
    set before [marker_count $report]
    finish_route
    set report $out/rules_mended_$round.rpt
    drt::check_drc -output_file $report
    utl::info FLW 868 "eco: [marker_count $report] markers after mending in place (round $round)"
    if {[marker_count $report] >= $before} {
        break
    }
}

for {set round 1} {[marker_count $report] > 0} {incr round} {
    set nets [marker_nets $report]
    set before [marker_count $report]
    if {$round > 3 || ![llength $nets]} {
        break
    }
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/reroute_$round.rpt -verbose 1
    set report $out/rules_$round.rpt
    drt::check_drc -output_file $report
    utl::info FLW 868 "eco: [marker_count $report] markers after rerouting [llength $nets] nets (round $round)"
    if {[marker_count $report] >= $before} {
        break
    }
}
foreach marker [markers $report] {
    if {![meets_kit_rule $marker]} {
        utl::error FLW 869 "eco: [marker_count $report] markers left, among them $marker"
    }
    utl::info FLW 871 "eco: left, a line end at the kit's 25 nm or more from a macro's abstract: $marker"
}
if {[check_wiring] != 0} {
    utl::error FLW 870 "eco: wiring faults after the line-end ECO"
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

extract_and_read $out/eco.spef
worst_slacks "eco"
hold_on_extracted eco_hold
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} > $out/eco_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout capacitance slew} > $out/eco_hold.txt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
