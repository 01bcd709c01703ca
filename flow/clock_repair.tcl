# =============================================================================
# clock_repair.tcl: SRAMs onto the tree, port budgets, repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Nets of the tree below a root net that drive registers directly, through
# buffers and an even number of inverters, with no clock gate between.
proc register_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            if {[regexp {^(BUF|INV)} $name]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$inverted ^ [string match INV* $name]}]]
                    }
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $name]} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc position {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places a new clock buffer at x, y and gives it the loads, driven from net.
proc add_clock_buffer {name net x y loads} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
}

# Each SRAM gets a buffer of its own, driven from the net above the leaf
# buffer nearest to its clock pin, so that it is clocked at the depth of
# the registers around it and adds no load to their leaf.
set sram_buffers {}
foreach entry $::detached_clock_pins {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [position $iterm] x y
    if {[dict exists $sram_buffers $inst_name]} {
        $iterm connect [[[dict get $sram_buffers $inst_name] findITerm Y] getNet]
        continue
    }
    set best ""
    foreach leaf [register_leaves [$block findNet $net_name]] {
        lassign [position [driver_of $leaf]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 912 "no register leaf of $net_name for $inst_name/$pin"
    }
    set branch [[[[driver_of $best] getInst] findITerm A] getNet]
    set buffer [add_clock_buffer clkbuf_sram_[dict size $sram_buffers] $branch $x $y [list $iterm]]
    dict set sram_buffers $inst_name $buffer
    utl::info FLW 913 "$inst_name/$pin on [$buffer getName], driven from [$branch getName]"
}

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# With the tree built, the port budgets count from the mean register arrival
# (a reference pin at each clock), so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Root delay
# -----------------------------------------------------------------------------

# The chip plans with an insertion delay of 300 to 350 ps at SS, counted from
# an ideal edge at the clk pin (specification, section 6.2). The SDC puts the
# chip's port driver on clk, so its delay, the arrival at the input of the
# buffer on the pin, is taken off the mean register arrival. Routed and
# extracted, the insertion delay came out 13 ps below this placement estimate
# (run 24: 333.5 ps estimated, 320.3 ps routed), so the root aims at 338 ps
# to land near 325 ps. A level whose tree routes otherwise names its own
# aim in CLOCK_ROOT_TARGET_PS.
set root_target  [expr {[info exists ::env(CLOCK_ROOT_TARGET_PS)] ? $::env(CLOCK_ROOT_TARGET_PS) : 338.0}]
set root_masters {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                  BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_net    [$block findNet clk]
lassign [position [lindex [$clock_net getBTerms] 0]] pin_x pin_y
set pin_x [expr {max($pin_x, [[$block getCoreArea] xMin])}]

proc rising_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 915 "no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Mean register arrival less the port driver's delay, on placement estimates
proc pin_insertion {clock_net} {
    estimate_parasitics -placement
    set driver 0.0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            set driver [rising_arrival [get_pins [$iterm getName]]]
            break
        }
    }
    expr {[mean_clock_arrival clk slow] - $driver}
}

# BUFx12 buffers are added at the pin while the figure stays below the
# target. The last one then takes the drive strength that lands nearest, or
# is left out where that is nearer, since a step of about 23 ps is too coarse
# alone.
set added   0
set arrival [pin_insertion $clock_net]
set start   $arrival
while {$arrival < $root_target && $added < 8} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffer [add_clock_buffer clkbuf_root_$added $clock_net $pin_x $pin_y $loads]
    set best_master [lindex $root_masters 0]
    set best [pin_insertion $clock_net]
    if {$best >= $root_target} {
        foreach master [lrange $root_masters 1 end] {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            set trial [pin_insertion $clock_net]
            if {abs($trial - $root_target) < abs($best - $root_target)} {
                set best_master $master
                set best $trial
            }
        }
    }
    if {abs($best - $root_target) >= abs($arrival - $root_target)} {
        set output [[$buffer findITerm Y] getNet]
        foreach load $loads {
            $load disconnect
            $load connect $clock_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    set arrival $best
    utl::info FLW 916 [format "clk root: clkbuf_root_%d as %s, %.1f ps from the pin" $added $best_master $arrival]
    incr added
}
estimate_parasitics -placement
utl::info FLW 914 [format "clk root: %d buffers added, %.1f to %.1f ps from the pin at SS (target %.0f)" \
    $added $start $arrival $root_target]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
