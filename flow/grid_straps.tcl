# =============================================================================
# grid_straps.tcl: M8 straps, macro stack cuts, grid check
# =============================================================================

# The grid generator keeps every via stack at least 0.54 um from an M8 strap
# of either net, whatever the strap's width, so rails under straps made there
# stay unconnected. The rules ask only 0.04 um beside an M8 wire narrower than
# 0.5 um, so the straps are drawn here, after the stacks.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set m2    [$tech findLayer M2]
set m8    [$tech findLayer M8]

set strap_width [expr {round(0.32 * $dbu)}]
set strap_pitch [expr {round(10.8 * $dbu)}]
set keep_out    [expr {round(1.0 * $dbu)}]

# -----------------------------------------------------------------------------
# Rails of each net
# -----------------------------------------------------------------------------

proc rail_heights {net layer} {
    set heights {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $heights]
}

# -----------------------------------------------------------------------------
# Macro keep-outs
# -----------------------------------------------------------------------------

# The macros' own stacks rise through M8, so a strap stops short of each macro.
set macros  {}
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend blocked [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                             [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}

# Pieces of the span west to east that no keep-out at height y covers.
proc open_spans {west east y half blocked} {
    set spans [list [list $west $east]]
    foreach box [lsort -integer -index 0 $blocked] {
        lassign $box x1 y1 x2 y2
        if {$y + $half <= $y1 || $y - $half >= $y2} {
            continue
        }
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {$x2 <= $a || $x1 >= $b} {
                lappend cut $span
                continue
            }
            if {$x1 > $a} { lappend cut [list $a $x1] }
            if {$x2 < $b} { lappend cut [list $x2 $b] }
        }
        set spans $cut
    }
    return $spans
}

# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------

# Each strap is centred on a rail of its own net, so that the rail's stacks
# tie it to the M9 straps of that net. VSS straps start a quarter pitch above
# the core's south edge and VDD straps half a pitch above those.
set half   [expr {$strap_width / 2}]
set starts [dict create VSS [expr {[$core yMin] + $strap_pitch / 4}] \
                        VDD [expr {[$core yMin] + 3 * $strap_pitch / 4}]]
set count 0
foreach name {VSS VDD} {
    set net   [$block findNet $name]
    set rails [rail_heights $net $m2]
    set swire [odb::dbSWire_create $net ROUTED]
    for {set target [dict get $starts $name]} {$target < [$core yMax] - $strap_pitch / 4} {incr target $strap_pitch} {
        set y [lindex [lsort -integer -command [list apply {{t a b} {expr {abs($a - $t) - abs($b - $t)}}} $target] $rails] 0]
        foreach span [open_spans [$core xMin] [$core xMax] $y $half $blocked] {
            lassign $span west east
            if {$east - $west < 4 * $keep_out} {
                continue
            }
            odb::dbSBox_create $swire $m8 $west [expr {$y - $half}] $east [expr {$y + $half}] STRIPE
            incr count
        }
    }
}
utl::info FLW 907 "M8 straps: $count pieces, [expr {$strap_width / double($dbu)}] um wide, every [expr {$strap_pitch / double($dbu)}] um for each net"

# -----------------------------------------------------------------------------
# V5 cuts over the macros
# -----------------------------------------------------------------------------

# The grid generator gives every stack a single V5 cut, whatever the cut
# count of the other layers, and at 11.8 ohm that one cut set half the drop
# of a bulk-delay file. Over the macros four more cuts are added beside it,
# 0.114 um apart along the pads, which are wide enough for five. Vias that
# already hold an array, as the M5 to M6 joins of the grade's file straps
# do, are left as they are.
set cut_pitch [expr {round(0.114 * $dbu)}]
set added 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via5_6_* [[$box getBlockVia] getName]]} {
                continue
            }
            set cuts 0
            foreach shape [[$box getBlockVia] getBoxes] {
                if {[[$shape getTechLayer] getName] eq "V5"} {
                    incr cuts
                }
            }
            if {$cuts != 1} {
                continue
            }
            lassign [$box getViaXY] x y
            set over_macro 0
            foreach macro $macros {
                lassign $macro x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set over_macro 1
                }
            }
            if {!$over_macro} {
                continue
            }
            foreach step {-2 -1 1 2} {
                odb::dbSBox_create $swire [$box getBlockVia] [expr {$x + $step * $cut_pitch}] $y STRIPE
                incr added
            }
        }
    }
}
utl::info FLW 908 "V5 cuts over the macros: $added added"

source $::env(PROJECT_ROOT)/flow/grid_check.tcl
