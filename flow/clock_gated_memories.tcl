# =============================================================================
# clock_gated_memories.tcl: gated clock branches of the memories
# =============================================================================

# Each memory is clocked through a clock gate of its own. The gate's input
# is taken off the clock net before the tree is built, so that the tree
# builder neither balances it as a register sink nor puts the memory pins
# on a tree of their own. Once the tree stands, the gate is fed from the
# tree net whose arrival, with the gate and one buffer for the memory pins,
# lands nearest the mean register arrival.

proc gated_memory_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# -----------------------------------------------------------------------------
# Before the tree
# -----------------------------------------------------------------------------

# Memory clock pins behind a clock gate are put back on the gate's output,
# and the gate's clock input is taken off the clock net.
proc detach_gated_memories {} {
    set block [ord::get_db_block]
    set kept {}
    set ::gated_memories {}
    foreach entry $::detached_clock_pins {
        lassign $entry inst_name pin net_name
        set net    [$block findNet $net_name]
        set driver [gated_memory_driver $net]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend kept $entry
            continue
        }
        [[$block findInst $inst_name] findITerm $pin] connect $net
        dict lappend ::gated_memories [[$driver getInst] getName] [list $inst_name $pin]
    }
    set ::detached_clock_pins $kept

    dict for {gate_name pins} $::gated_memories {
        set clock_pin [[$block findInst $gate_name] findITerm CLK]
        if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk"} {
            utl::error FLW 980 "$gate_name is not clocked from clk"
        }
        $clock_pin disconnect
        utl::info FLW 981 "$gate_name taken off clk, with [llength $pins] memory clock pins behind it"
    }
}

# -----------------------------------------------------------------------------
# After the tree
# -----------------------------------------------------------------------------

# Nets from a register leaf up to the net below the root buffers
proc tree_nets_above {leaf} {
    set nets [list $leaf]
    set net  $leaf
    while {1} {
        set driver [gated_memory_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_root_* [$inst getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

proc memory_pin_arrival {pins} {
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rising_arrival [get_pins [$pin getName]]]}]
    }
    expr {$sum / [llength $pins]}
}

# A memory's branch is a tap buffer beside the driver of a tree net, the
# gate and a buffer beside the memory pins. The tap buffer keeps the wire to
# the memory off the tree net: with the gate alone on a trunk net (run
# record 20), the trunk's other sinks came 6 ps later on average and the
# port reference register 20 ps later at FF. The tree net is chosen among
# those above the nearest register leaf and those whose driver lies within
# 30 um of the pins, as the one that brings the pins nearest the target.
# The buffer is sized last.
proc legalize_alone {insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets of the ungated clk tree, from the pin through buffers only, less the
# root delay chain and the branches added by hand
proc clock_tree_nets {} {
    set nets  {}
    set queue [list [[ord::get_db_block] findNet clk]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lappend queue $output
            if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_root_* [$inst getName]]
                && ![string match clkbuf_memory_* [$inst getName]]} {
                lappend nets $output
            }
        }
    }
    return $nets
}

proc build_gated_memory_branches {target} {
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set dbu     [$block getDbUnitsPerMicron]
    set reach   [expr {30 * $dbu}]
    set masters {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
    set leaves  [register_leaves [$block findNet clk]]
    set tree    [clock_tree_nets]
    set mean_before [mean_clock_arrival clk slow]
    set index   0
    dict for {gate_name entries} $::gated_memories {
        set gate [$block findInst $gate_name]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach entry $entries {
            lassign $entry inst_name pin_name
            set pin [[$block findInst $inst_name] findITerm $pin_name]
            lappend pins $pin
            lassign [position $pin] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]

        # gate and buffer beside the pins, tap buffer on the gate's input
        set buffer [add_clock_buffer clkbuf_memory_$index [[$gate findITerm GCLK] getNet] $x $y $pins]
        $gate setLocation [expr {int($x)}] [expr {int($y)}]
        $gate setPlacementStatus PLACED
        set clock_pin [$gate findITerm CLK]
        set tap_net [odb::dbNet_create $block clknet_memory_tap_$index]
        $tap_net setSigType CLOCK
        $clock_pin connect $tap_net
        set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkbuf_memory_tap_$index]
        $tap setPlacementStatus PLACED
        [$tap findITerm Y] connect $tap_net
        legalize_alone [list $gate $buffer]

        # candidate nets
        set best ""
        foreach leaf $leaves {
            lassign [position [driver_of $leaf]] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set candidates [tree_nets_above $best]
        foreach net $tree {
            lassign [position [driver_of $net]] net_x net_y
            if {abs($net_x - $x) + abs($net_y - $y) <= $reach && $net ni $candidates} {
                lappend candidates $net
            }
        }

        # feed net
        set tap_input [$tap findITerm A]
        set best_net ""
        foreach net $candidates {
            $tap setLocation {*}[[[driver_of $net] getInst] getLocation]
            $tap_input connect $net
            set arrival [memory_pin_arrival $pins]
            $tap_input disconnect
            lassign [position [driver_of $net]] net_x net_y
            set wire [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            utl::info FLW 984 [format "%s from %s, driver %.1f um away: %.1f ps" $gate_name [$net getName] $wire $arrival]
            if {$best_net eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
                set best_net $net
                set best_arrival $arrival
            }
        }
        $tap setLocation {*}[[[driver_of $best_net] getInst] getLocation]
        $tap_input connect $best_net
        legalize_alone [list $tap]

        # buffer size
        set best_master [[$buffer getMaster] getName]
        set best_arrival [memory_pin_arrival $pins]
        foreach master $masters {
            $buffer swapMaster [$db findMaster $master]
            set arrival [memory_pin_arrival $pins]
            if {abs($arrival - $target) < abs($best_arrival - $target)} {
                set best_master $master
                set best_arrival $arrival
            }
        }
        $buffer swapMaster [$db findMaster $best_master]
        utl::info FLW 982 [format "%s fed from %s, %s drives %d memory clock pins at %.1f ps (target %.1f)" \
            $gate_name [$best_net getName] $best_master [llength $pins] $best_arrival $target]

        # Repair would resize the buffers and undo the branch.
        foreach inst [list $tap $gate $buffer] {
            $inst setDoNotTouch 1
        }
        incr index
    }
    estimate_parasitics -placement
    utl::info FLW 985 [format "mean register arrival %.1f ps before the memory branches, %.1f ps after" \
        $mean_before [mean_clock_arrival clk slow]]
}
