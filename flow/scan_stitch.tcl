# =============================================================================
# scan_stitch.tcl: scan chains by clock, gate branch and place
# =============================================================================

source $::env(PROJECT_ROOT)/flow/scan_rules.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------

# With every pin fixed the flow skips its own placement here, and chains are
# stitched by location, so the cells get a quick wirelength-driven placement
# first. The timing-driven placement that follows starts afresh.
global_placement -density [place_density_with_lb_addon]

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

set chain_clocks {clk clk clk clk clk clk clk hclk}
set by_clock {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![is_flop $inst]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {$root ni $chain_clocks} {
        utl::error FLW 905 "[$inst getName]: clock root '$root' has no chain"
    }
    set box [$inst getBBox]
    dict lappend by_clock $root [list $inst [$clock_net getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Flops are sorted by the mean height of their clock-gate branch, then by
# their own, and cut into bands of equal length, one band a chain. Each chain
# runs east along the south half of its band and back west along the north
# half, so that both ends lie near the scan pins on the west edge, and the
# flops of one branch stay together so that shift hold stays local.
proc branch_means {flops index} {
    set sums {}
    foreach flop $flops {
        set branch [lindex $flop 1]
        set previous 0
        if {[dict exists $sums $branch]} {
            set previous [dict get $sums $branch]
        }
        dict set sums $branch [expr {$previous + [lindex $flop $index]}]
        dict incr counts $branch
    }
    dict map {branch sum} $sums { expr {double($sum) / [dict get $counts $branch]} }
}

proc loop_position {x y middle width} {
    expr {$y < $middle ? $x : 2 * $width - $x}
}

proc order_chains {flops count width} {
    set means [branch_means $flops 3]
    set keyed [lmap flop $flops { list [dict get $means [lindex $flop 1]] [lindex $flop 3] $flop }]
    set sorted [lsort -real -index 0 [lsort -real -index 1 $keyed]]

    set chains {}
    set total [llength $sorted]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set band  [lmap entry [lrange $sorted $first $last] { lindex $entry 2 }]

        set heights [lsort -real [lmap flop $band { lindex $flop 3 }]]
        set middle  [lindex $heights [expr {[llength $heights] / 2}]]
        set centre_x [branch_means $band 2]
        set centre_y [branch_means $band 3]
        set keyed {}
        foreach flop $band {
            set branch [lindex $flop 1]
            lappend keyed [list \
                [loop_position [dict get $centre_x $branch] [dict get $centre_y $branch] $middle $width] \
                [loop_position [lindex $flop 2] [lindex $flop 3] $middle $width] \
                [lindex $flop 0]]
        }
        set ordered [lsort -real -index 0 [lsort -real -index 1 $keyed]]
        lappend chains [lmap entry $ordered { lindex $entry 2 }]
    }
    return $chains
}

set width [[$block getDieArea] xMax]
set chains [concat \
    [order_chains [dict get $by_clock clk] 7 $width] \
    [order_chains [dict get $by_clock hclk] 1 $width]]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

# SDFH has only QN, so each link inverts the shifted bit. scan_out takes the
# last flop's QN net, and the tie cell that drove it in the RTL goes.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain input output clock length, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_QN"]
            [$flop findITerm QN] connect $net
        }
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net

    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [lindex $chain_clocks $chain] [llength $flops]"
    foreach flop $flops {
        puts $record "  [$flop getName]"
    }
    utl::info FLW 906 "scan chain $chain on [lindex $chain_clocks $chain]: [llength $flops] flops"
}
close $record
