# =============================================================================
# outline.tcl: 2:1 die sized for the scan netlist
# =============================================================================

source $::env(PROJECT_ROOT)/flow/scan_rules.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Area after the scan swap
# -----------------------------------------------------------------------------

# Every flop but the synchronizers will become its scan twin, so the outline
# counts the twin's area now.
set synchronizers [synchronizer_stages $block {rst_n hresetn}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $inst] && ![dict exists $synchronizers [$inst getName]]} {
        set master [scan_twin $db $master]
        if {$master eq "NULL"} {
            utl::error FLW 901 "[$inst getName]: [[$inst getMaster] getName] has no scan twin"
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# An outline frozen in the flow settings stands as it is.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
    utl::info FLW 900 [format "outline frozen, cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
    return
}

# The core is a whole number of rows, and the die, margin included, is
# exactly twice as wide as it is tall.
set site NULL
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin     $::env(CORE_MARGIN)
set target     [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set needed     [expr {($cell_area + $macro_area) / $target}]

set rows 1
while {(2.0 * ($rows + 1) * $row_height + 2.0 * $margin) * ($rows + 1) * $row_height < $needed} {
    incr rows
}
set best $rows
foreach candidate [list $rows [expr {$rows + 1}]] {
    set core_height [expr {$candidate * $row_height}]
    set core_area   [expr {(2.0 * $core_height + 2.0 * $margin) * $core_height}]
    set error       [expr {abs(($cell_area + $macro_area) / $core_area - $target)}]
    if {![info exists best_error] || $error < $best_error} {
        set best       $candidate
        set best_error $error
    }
}

set core_height [expr {$best * $row_height}]
set core_width  [expr {2.0 * $core_height + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

utl::info FLW 900 [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, %d synchronizer flops, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area [dict size $synchronizers] $utilization]
