# =============================================================================
# route_repair.tcl: timing repair on the routed grade, then reroute
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design repair_start.odb repair_start.sdc
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set out   $::env(REPAIR_OUT)
set_thread_count $::env(NUM_CORES)

source $::env(PROJECT_ROOT)/flow/repair_common.tcl

set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

extract_and_read $out/routed.spef
worst_slacks "routed"
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} > $out/routed_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout capacitance slew} > $out/routed_hold.txt

# -----------------------------------------------------------------------------
# Memory clock branches
# -----------------------------------------------------------------------------

# The placement estimate put the memory pins 10 to 46 ps later than the
# routed wires did, more on the longer branches (run record 20). On
# extracted wires each branch's tap buffer and then its pin buffer take the
# size that brings the pins nearest the mean register arrival. Resized
# cells are legalized and routed again with the repair's own.
proc memory_pin_arrival {buffer} {
    set sum   0.0
    set count 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene slow [get_pins [$iterm getName]]}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            utl::error FLW 995 "no rising clk arrival at [$iterm getName]"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    expr {$sum / $count}
}

proc size_for_arrival {cell pins_of masters target} {
    set db [ord::get_db]
    $cell setDoNotTouch 0
    set best_master [[$cell getMaster] getName]
    set best [memory_pin_arrival $pins_of]
    foreach master $masters {
        $cell swapMaster [$db findMaster $master]
        set arrival [memory_pin_arrival $pins_of]
        if {abs($arrival - $target) < abs($best - $target)} {
            set best_master $master
            set best $arrival
        }
    }
    $cell swapMaster [$db findMaster $best_master]
    $cell setDoNotTouch 1
    return $best
}

# the sign-off's SDC helper, which the port constraints also read
source /opt/signoff/sdc.tcl
set register_mean [mean_clock_arrival clk slow]
foreach buffer [$block getInsts] {
    if {![regexp {^clkbuf_memory_(\d+)$} [$buffer getName] -> index]} {
        continue
    }
    set tap    [$block findInst clkbuf_memory_tap_$index]
    set before [memory_pin_arrival $buffer]
    size_for_arrival $tap $buffer {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
        $register_mean
    set after [size_for_arrival $buffer $buffer {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} $register_mean]
    utl::info FLW 994 [format "%s: memory pins %.1f ps, %.1f ps with %s and %s (register mean %.1f)" \
        [$buffer getName] $before $after [[$tap getMaster] getName] [[$buffer getMaster] getName] $register_mean]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Repair leaves the clock nets alone, and the branch buffers are dont_touch
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence "sizeup,swap,buffer"

# SLVT cells go back to LVT where setup keeps the recovery margin. Only the
# threshold changes, so the cells keep their footprints and wires. Without
# -skip_size_down and -match_cell_footprint the recovery changed no cell at
# all (run record 20).
proc slvt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set slvt_before [slvt_count]
repair_timing -recover_power 100 -setup_margin $::env(REPAIR_RECOVER_MARGIN) -skip_size_down -match_cell_footprint
utl::info FLW 993 "repair: SLVT cells $slvt_before before recovery, [slvt_count] after"

repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN)

place_and_route_changes $start_insts {} repaired

# -----------------------------------------------------------------------------
# Late clock branch
# -----------------------------------------------------------------------------

# The registers at the west end of the grade's core hang below a branch that
# runs to the middle of the core and back, and after repair they arrived up
# to 15.3 ps after the mean register arrival, 354.9 ps at SS and past the
# insertion window's 350 ps (run 112), which the placement estimates at the
# tree did not show. Taking their gates' clocks from higher up loaded that
# branch and made the rest of it late (run 114). On the repaired and
# extracted layout, the registers more than CLOCK_LATE_SINK_PS after the
# mean are therefore grouped by their branch below the tree's top three
# levels, and in each branch the three lowest buffers that all its late
# registers share take the size that brings the latest of them earliest.
# A second pass takes the branches that the first made late; a third made
# the level-2 buffers early and the rest late (run 116).
# Hold is then repaired again, since they launch earlier. A level without
# the setting keeps its tree as repair left it.
proc rising_clk_arrival {pin_name} {
    with_output_to_variable text {report_arrival -scene slow [get_pins $pin_name]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 996 "no rising clk arrival at $pin_name"
    }
    expr {($early + $late) / 2.0}
}

# Cells that drive a pin's clock, from the pin up to the port
proc clock_ancestors {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {1} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        lappend cells $cell
        set input NULL
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
                set input $term
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

proc latest_arrival {pins} {
    set latest ""
    foreach pin $pins {
        set arrival [rising_clk_arrival $pin]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

set late_limit    [expr {[info exists ::env(CLOCK_LATE_SINK_PS)] ? [string trim $::env(CLOCK_LATE_SINK_PS)] : ""}]

for {set pass 1} {$late_limit ne "" && $pass <= 2} {incr pass} {
    set register_mean [mean_clock_arrival clk slow]
    set late_pins     {}
    set groups        {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set pin    [$inst findITerm CLK]
        if {![$master isSequential] || [string match ICG* [$master getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set ancestors [clock_ancestors $pin]
        if {![llength $ancestors] || ![string match clkbuf_root_* [[lindex $ancestors end] getName]]} {
            continue
        }
        set arrival [rising_clk_arrival [$pin getName]]
        if {$arrival <= $register_mean + $late_limit} {
            continue
        }
        lappend late_pins [$pin getName]

        # Late registers are grouped by their buffer three levels below
        # the root buffers, and each group keeps the buffers below that one
        # that all its registers share.
        set below {}
        foreach cell $ancestors {
            if {[string match clkbuf_root_* [$cell getName]]} {
                break
            }
            lappend below $cell
        }
        if {[llength $below] < 3} {
            continue
        }
        set key [[lindex $below end-2] getName]
        if {![dict exists $groups $key]} {
            dict set groups $key [list [list [$pin getName]] [lrange $below 0 end-3]]
        } else {
            lassign [dict get $groups $key] pins common
            set kept {}
            foreach cell $common {
                if {$cell in $ancestors} {
                    lappend kept $cell
                }
            }
            dict set groups $key [list [concat $pins [list [$pin getName]]] $kept]
        }
    }
    utl::info FLW 997 [format "repair: %d clk registers more than %s ps after the mean of %.1f ps, in %d branches" \
        [llength $late_pins] $late_limit $register_mean [dict size $groups]]
    if {![llength $late_pins]} {
        break
    }

    set branch_start [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    set db [ord::get_db]
    dict for {key group} $groups {
        lassign $group pins common
        set branch {}
        foreach cell $common {
            if {[llength $branch] < 3 && [string match BUF* [[$cell getMaster] getName]]} {
                lappend branch $cell
            }
        }
        foreach cell [lreverse $branch] {
            $cell setDoNotTouch 0
            set before      [latest_arrival $pins]
            set best_master [[$cell getMaster] getName]
            set best        $before
            foreach master {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
                $cell swapMaster [$db findMaster $master]
                set arrival [latest_arrival $pins]
                if {$arrival < $best} {
                    set best_master $master
                    set best $arrival
                }
            }
            $cell swapMaster [$db findMaster $best_master]
            $cell setDoNotTouch 1
            utl::info FLW 998 [format "%s as %s: latest of %d late registers %.1f to %.1f ps" [$cell getName] \
                $best_master [llength $pins] $before $best]
        }
    }
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN)
    place_and_route_changes $branch_start {} branch_$pass
}

# -----------------------------------------------------------------------------
# Hold on extracted wires
# -----------------------------------------------------------------------------

hold_on_extracted hold

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
