# =============================================================================
# eco_spares.tcl: spare cell clusters for metal-only fixes
# =============================================================================

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------

# LVT cells that the flow allows (no *xp* or *x1p* sizes). scripts/check_spares.py
# holds the same table.
set ::spare_mix {
    INVx1_ASAP7_75t_L    2
    INVx4_ASAP7_75t_L    1
    BUFx2_ASAP7_75t_L    1
    BUFx4_ASAP7_75t_L    1
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L   1
    SDFHx1_ASAP7_75t_L   2
}
set ::spare_tie TIELOx1_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Moves a point out of every box that holds it, to the nearest side that
# lies in the core, gap beyond the box.
proc spare_clear_of {x y boxes core gap} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set best ""
            foreach candidate [list \
                    [list [expr {$x0 - $gap}] $y] [list [expr {$x1 + $gap}] $y] \
                    [list $x [expr {$y0 - $gap}]] [list $x [expr {$y1 + $gap}]]] {
                lassign $candidate cx cy
                if {$cx < $core_x0 || $cx > $core_x1 || $cy < $core_y0 || $cy > $core_y1} {
                    continue
                }
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    lassign $candidate x y
                }
            }
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    list $x $y
}

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# Every register centre gets a cluster site within the reach less the
# margin (both in um). The margin allows for legalization, which moves a
# cluster's centre off its site.
proc eco_spare_cells {{reach 20.0} {margin 1.0}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {($reach - $margin) * $dbu}]

    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            utl::error FLW 950 "[$inst getName] exists: spares are added once"
        }
    }

    # core and keep-outs
    set area [$block getCoreArea]
    set core [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    lassign $core core_x0 core_y0 core_x1 core_y1
    set core_width  [expr {double($core_x1 - $core_x0)}]
    set core_height [expr {double($core_y1 - $core_y0)}]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        set keep_out {0 0 0 0}
        if {$halo ne "NULL"} {
            set keep_out [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        lassign $keep_out left bottom right top
        lappend blocked [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                              [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    }

    # registers
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
            lappend registers [spare_centre $inst]
        }
    }

    # grid
    # The fewest sites on a regular grid whose farthest core point, the
    # corner of a grid cell, lies within the limit.
    set columns 0
    set best_count ""
    for {set trial 1} {$trial <= 100} {incr trial} {
        set half_x [expr {$core_width / $trial / 2.0}]
        if {$half_x >= $limit} {
            continue
        }
        set half_y [expr {sqrt($limit * $limit - $half_x * $half_x)}]
        set trial_rows [expr {int(ceil($core_height / (2.0 * $half_y)))}]
        if {$best_count eq "" || $trial * $trial_rows < $best_count} {
            set best_count [expr {$trial * $trial_rows}]
            set columns $trial
            set rows $trial_rows
        }
    }
    if {$columns == 0} {
        utl::error FLW 956 "no grid reaches every core point within [expr {$limit / $dbu}] um"
    }
    set pitch_x [expr {$core_width / $columns}]
    set pitch_y [expr {$core_height / $rows}]

    # sites off the macros
    # Sites on a macro or its halo go to the nearest side, 1.5 um out, so
    # that their cells land in rows next to it.
    set gap [expr {1.5 * $dbu}]
    set sites {}
    set shifted 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
            set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
            set site [spare_clear_of $x $y $blocked $core $gap]
            if {$site ne [list $x $y]} {
                incr shifted
            }
            lappend sites $site
        }
    }

    # cover every register
    # A register that a shifted site left beyond the limit gets a site of
    # its own, the farthest first.
    set added 0
    while {1} {
        set worst 0.0
        set worst_at ""
        foreach register $registers {
            lassign $register rx ry
            set nearest ""
            foreach site $sites {
                lassign $site sx sy
                set distance [expr {hypot($sx - $rx, $sy - $ry)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at $register
            }
        }
        if {$worst <= $limit} {
            break
        }
        lappend sites [spare_clear_of {*}$worst_at $blocked $core $gap]
        incr added
    }

    # cells
    # Each cluster is stacked in three rows around its site. The legalizer
    # then takes every cell to the nearest free sites.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set tie_master [$db findMaster $::spare_tie]
    set masters [list $tie_master]
    dict for {name count} $::spare_mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 951 "no master $name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend masters $master
        }
    }
    set cluster_width 0
    foreach master $masters {
        incr cluster_width [$master getWidth]
    }
    set row_width [expr {$cluster_width / 3.0}]

    set spares {}
    set cluster 0
    foreach site $sites {
        lassign $site sx sy
        set lines {{}}
        set width 0
        foreach master $masters {
            if {$width > 0 && $width + [$master getWidth] > $row_width} {
                lappend lines {}
                set width 0
            }
            lset lines end [concat [lindex $lines end] $master]
            incr width [$master getWidth]
        }

        set index 0
        set y [expr {int($sy - [llength $lines] * $row_height / 2.0)}]
        set cells {}
        foreach line $lines {
            set line_width 0
            foreach master $line {
                incr line_width [$master getWidth]
            }
            set x [expr {int($sx - $line_width / 2.0)}]
            foreach master $line {
                set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend cells $inst
                incr x [$master getWidth]
                incr index
            }
            incr y $row_height
        }

        # inputs tied low, outputs open
        set tie [lindex $cells 0]
        set low [odb::dbNet_create $block spare_${cluster}_low]
        [$tie findITerm L] connect $low
        foreach inst [lrange $cells 1 end] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
        lappend spares {*}$cells
        incr cluster
    }
    global_connect

    # legalize
    # Only the spares may move, so every other placed cell is locked for
    # the legalizer and set back to PLACED after.
    set locked {}
    set spare_set {}
    foreach inst $spares {
        dict set spare_set [$inst getName] [$inst getLocation]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spare_set [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set moved 0
    set displacement 0
    foreach inst $spares {
        lassign [dict get $spare_set [$inst getName]] x0 y0
        lassign [$inst getLocation] x1 y1
        if {$x0 != $x1 || $y0 != $y1} {
            incr moved
            set displacement [expr {max($displacement, abs($x1 - $x0) + abs($y1 - $y0))}]
        }
    }

    # keep from optimization
    # Repair steps would otherwise size, buffer or remove the spares. A
    # metal-only fix lifts the mark from the cells it connects
    # (unset_dont_touch) before it rewires them.
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    for {set index 0} {$index < $cluster} {incr index} {
        [$block findNet spare_${index}_low] setDoNotTouch 1
    }

    # report
    set worst 0.0
    set worst_at ""
    set centres {}
    for {set index 0} {$index < $cluster} {incr index} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst $spares {
            if {[string match spare_${index}_* [$inst getName]]} {
                lassign [spare_centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    foreach register $registers {
        lassign $register rx ry
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($cx - $rx, $cy - $ry)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at $register
        }
    }

    utl::info FLW 952 [format "spares: %d cells in %d clusters, %d x %d grid at a pitch of %.2f x %.2f um, %d sites shifted off macros, %d added" \
        [llength $spares] $cluster $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $shifted $added]
    dict for {name count} [dict merge [list $::spare_tie 1] $::spare_mix] {
        utl::info FLW 953 [format "spares: %-22s %2d a cluster, %4d in all" $name $count [expr {$count * $cluster}]]
    }
    utl::info FLW 954 [format "spares: %d moved by the legalizer, at most %.2f um" $moved [expr {double($displacement) / $dbu}]]
    utl::info FLW 955 [format "spares: farthest register %.2f um from a cluster centre, at (%.2f, %.2f)" \
        [expr {$worst / $dbu}] [expr {[lindex $worst_at 0] / $dbu}] [expr {[lindex $worst_at 1] / $dbu}]]
    return $spares
}
