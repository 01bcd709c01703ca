# =============================================================================
# repair_common.tcl: extraction, slack and rerouting of changed cells
# =============================================================================

# The procedures that the repair after routing and the grade's power ECO
# share. Each reads the loaded design and the flow's variables (RCX_RULES,
# CORNERS, REPAIR_OUT, FILL_CELLS, REPAIR_HOLD_MARGIN, REPAIR_SETUP_MARGIN).

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc worst_slack {corner delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc worst_slacks {label} {
    set line "repair: $label"
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set worst [worst_slack $corner $delay]
            append line " $corner $delay [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
        }
    }
    utl::info FLW 990 $line
}

# -----------------------------------------------------------------------------
# Placing and routing changed cells
# -----------------------------------------------------------------------------

proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
    return $stem
}

proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $snapshot
}

# Cells that repair moved go back, in their own orientation, and only the
# new and resized ones are legalized around the rest. Their nets, and the
# extra nets given, are then routed again and the layout extracted.
proc place_and_route_changes {start_insts extra_nets label} {
    set block [ord::get_db_block]
    set out   $::env(REPAIR_OUT)
    set movable {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_insts $name]
            || [footprint [lindex [dict get $start_insts $name] 1]] ne [footprint [[$inst getMaster] getName]]} {
            dict set movable $name 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach name $extra_nets {
        dict set touched $name 1
    }
    utl::info FLW 991 "repair: [dict size $movable] cells added or resized, threshold swaps aside"

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_insts $name] && ![dict exists $movable $name]} {
            lassign [dict get $start_insts $name] place master orient
            if {$orient ne [$inst getOrient]} {
                $inst setOrient $orient
            }
            if {$place ne [$inst getLocation]} {
                $inst setLocation {*}$place
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [dict keys $movable] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }

    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/${label}_drc.rpt -output_maze $out/${label}_maze.log -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    extract_and_read $out/$label.spef
    worst_slacks $label
    utl::info FLW 992 "repair: [dict size $touched] nets rerouted"
}

# -----------------------------------------------------------------------------
# Hold on extracted wires
# -----------------------------------------------------------------------------

# Hold repair times its new buffers on estimated wires. On the grade's
# memory write data they read 14.3 ps there and 9.3 ps once placed, routed
# and extracted (run 128), so hold is repaired once more on the extracted
# layout where it lies below the margin at FF.
proc hold_on_extracted {label} {
    set hold_worst [worst_slack fast min]
    if {$hold_worst ne "" && $hold_worst < $::env(REPAIR_HOLD_MARGIN)} {
        set hold_start [placement_snapshot]
        remove_fillers
        global_route -start_incremental
        repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN)
        place_and_route_changes $hold_start {} $label
    }
}
