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

# The chip plans with an insertion delay of 300 to 350 ps at SS. A shorter
# tree is lengthened at its root, beside the clk pin, one buffer at a time
# until the mean register arrival reaches 315 ps on placement estimates,
# which leaves room for the routed wires.
set root_target 315.0
set clock_net   [$block findNet clk]
lassign [position [lindex [$clock_net getBTerms] 0]] pin_x pin_y
set pin_x [expr {max($pin_x, [[$block getCoreArea] xMin])}]

set added 0
estimate_parasitics -placement
while {[set arrival [mean_clock_arrival clk slow]] < $root_target && $added < 8} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    add_clock_buffer clkbuf_root_$added $clock_net $pin_x $pin_y $loads
    incr added
    estimate_parasitics -placement
}
utl::info FLW 914 [format "clk root: %d buffers added, mean register arrival %.1f ps at SS" $added $arrival]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
