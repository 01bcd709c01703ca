# =============================================================================
# scan_restitch.tcl: early-clocked flops moved to their chains' ends
# =============================================================================

source $::env(PROJECT_ROOT)/flow/scan_rules.tcl

# Flops clocked from the given branch buffers, through buffers, inverters
# and clock gates
proc branch_flops {buffers} {
    set flops {}
    set queue {}
    foreach buffer $buffers {
        lappend queue [[eco_clock_output $buffer] getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $name]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set flops [$inst getName] 1
            }
        }
    }
    return $flops
}

# Buffers and inverters left driving nothing, and their nets, back to the
# first net that still has a load
proc drop_dangling {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# The cell input that takes a chain's last bit to its scan_out port: the
# port's own net, or the first of the buffers in front of it
proc port_input {bterm} {
    set net [$bterm getNet]
    set input ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return $input
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
    }
    return $input
}

# Each chain keeps its order, but the flops of the early branch go last, so
# that no shift path runs from an early flop into a later one. A relinked
# scan input takes its new neighbour's output net directly, and repair buffers
# the long links again.
proc restitch_early {buffers chains_path} {
    set block [ord::get_db_block]
    set early [branch_flops $buffers]
    if {![dict size $early]} {
        utl::error FLW 970 "no flop behind the early branch buffers"
    }

    set chains {}
    set source [open $chains_path]
    foreach line [split [read $source] \n] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index scan_in scan_out clock length]} {
            lappend chains [list $index $scan_in $scan_out $clock {}]
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            set last [lindex $chains end]
            lset chains end 4 [concat [lindex $last 4] [list $name]]
        }
    }
    close $source
    if {[llength $chains] != 8} {
        utl::error FLW 971 "$chains_path holds [llength $chains] chains, not 8"
    }

    set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
    puts $record "# chain input output clock length, then the flops from scan_in to scan_out"
    set moved 0
    foreach chain $chains {
        lassign $chain index scan_in scan_out clock names
        set late  {}
        set first {}
        foreach name $names {
            if {[dict exists $early $name]} {
                lappend first $name
            } else {
                lappend late $name
            }
        }
        set order [concat $late $first]

        if {$order ne $names} {
            set net [[$block findBTerm $scan_in] getNet]
            foreach name $order {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    utl::error FLW 972 "chain $index: no flop $name"
                }
                set si [$inst findITerm SI]
                set old [$si getNet]
                if {$old ne $net} {
                    $si disconnect
                    $si connect $net
                    drop_dangling $old
                }
                set net [[$inst findITerm QN] getNet]
            }

            set port [$block findBTerm $scan_out]
            set input [port_input $port]
            if {$input ne ""} {
                set old [$input getNet]
                if {$old ne $net} {
                    $input disconnect
                    $input connect $net
                    drop_dangling $old
                }
            } elseif {[$port getNet] ne $net} {
                set old [$port getNet]
                $port disconnect
                $port connect $net
                drop_dangling $old
            }
            incr moved [llength $first]
        }

        puts $record "chain $index $scan_in $scan_out $clock [llength $order]"
        foreach name $order {
            puts $record "  $name"
        }
        utl::info FLW 973 "scan chain $index: [llength $first] early flops moved to the end"
    }
    close $record
    utl::info FLW 974 "[dict size $early] flops behind the early branch, $moved of them in chains"
}
