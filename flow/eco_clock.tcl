# =============================================================================
# eco_clock.tcl: SRAM clock branch taken higher up the tree
# =============================================================================

# In release 1.0 all four SRAM clock buffers hang on one register leaf's
# parent net, whose long wire and 25 fF macro pins left the SRAMs 29 to 35 ps
# behind the registers at SS. A new buffer, taken from two levels further up
# and placed beside the tree buffer that it parallels, now drives them.
proc eco_sram_clock {{levels 2} {master ""}} {
    set block [ord::get_db_block]
    set sram_clock_pins {fakeram_256x64 {clk} fakeregfile_32x46 {rclk wclk}}

    # SRAM clock buffers by feeding net
    set groups {}
    foreach inst [$block getInsts] {
        set macro [[$inst getMaster] getName]
        if {![dict exists $sram_clock_pins $macro]} {
            continue
        }
        foreach pin [dict get $sram_clock_pins $macro] {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 940 "[$inst getName]/$pin has no clock net"
            }
            set driver [eco_clock_driver $net]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                utl::error FLW 941 "[$inst getName]/$pin is not driven by a clock buffer"
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $sram_clock_pins [[[$load getInst] getMaster] getName]]} {
                    utl::error FLW 942 "[$net getName] drives [[$load getInst] getName], which is no SRAM"
                }
            }
            set buffer [$driver getInst]
            set feed   [[eco_clock_input $buffer] getNet]
            if {![dict exists $groups $feed] || $buffer ni [dict get $groups $feed]} {
                dict lappend groups $feed $buffer
            }
        }
    }

    # New branch buffers
    set touched {}
    set added   {}
    set changed {}
    foreach feed [dict keys $groups] {
        set feeder [[eco_clock_driver $feed] getInst]
        if {[string match eco_clk_* [$feeder getName]]} {
            utl::warn FLW 947 "[$feed getName] is already driven by [$feeder getName], left as it is"
            continue
        }

        set branch $feed
        for {set level 0} {$level < $levels} {incr level} {
            set driver [eco_clock_driver $branch]
            set kind   [expr {$driver eq "NULL" ? "no cell" : [[[$driver getInst] getMaster] getName]}]
            if {![string match BUF* $kind]} {
                utl::error FLW 943 "[$branch getName] is driven by $kind, not by a buffer"
            }
            set beside [$driver getInst]
            set branch [[eco_clock_input $beside] getNet]
        }
        set cell [expr {$master eq "" ? [[$beside getMaster] getName] : $master}]

        set name   eco_clk_sram_[llength $added]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $buffer setLocation {*}[$beside getLocation]
        $buffer setPlacementStatus PLACED
        [eco_clock_input $buffer] connect $branch
        [eco_clock_output $buffer] connect $output
        foreach load [dict get $groups $feed] {
            [eco_clock_input $load] disconnect
            [eco_clock_input $load] connect $output
            lappend changed $load
        }
        lappend touched $feed $branch $output
        lappend added $buffer
        utl::info FLW 944 "$name ($cell) drives [llength [dict get $groups $feed]] SRAM clock buffers\
            from [$branch getName], beside [$beside getName], in place of [$feed getName]"
    }
    if {![llength $added]} {
        return {}
    }
    global_connect

    # Legalization of the new buffers alone
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Repair resizes and removes hand-placed cells that are not held.
    foreach inst $added {
        $inst setDoNotTouch 1
    }

    # Wires of the changed nets
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Cells for the frozen check
    foreach inst $added {
        eco_clock_report added $inst
    }
    foreach inst $changed {
        eco_clock_report "input moved" $inst
    }
    foreach net $touched {
        utl::info FLW 946 "eco_clock: net [$net getName] to be routed again"
    }
    return $touched
}

proc eco_clock_report {change inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    utl::info FLW 945 [format "eco_clock: %-11s %-16s %-20s at %.3f %.3f, input net %s" $change [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [[[eco_clock_input $inst] getNet] getName]]
}

proc eco_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc eco_clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}
