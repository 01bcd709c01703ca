# =============================================================================
# macros.tcl: tap stores and bulk-delay files by the data flow
# =============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_west  [$core xMin]
set core_south [$core yMin]
set core_north [$core yMax]
set middle     [expr {($core_south + $core_north) / 2}]
set halo       [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Finds the macros of one master, ordered by instance name.
proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# Places a macro at x, y in database units, fixed, with a halo on every side.
# The macro pins are on M4, so y is snapped to the M4 pitch (up, down or to
# the nearest) to keep them on track; x is snapped to the site grid.
proc place_macro {inst x y snap orient halo} {
    set block [ord::get_db_block]
    set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set x [expr {$x - ($x - [[$block getCoreArea] xMin]) % $site_width}]
    switch $snap {
        up      { set y [expr {($y + $pitch - 1) / $pitch * $pitch}] }
        down    { set y [expr {$y / $pitch * $pitch}] }
        nearest { set y [expr {round(double($y) / $pitch) * $pitch}] }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

set stores [macros_of $block fakeram_256x64]
set files  [macros_of $block fakeregfile_32x46]
if {[llength $stores] != 2 || [llength $files] != 2} {
    utl::error FLW 904 "expected two fakeram_256x64 and two fakeregfile_32x46, found [llength $stores] and [llength $files]"
}

# -----------------------------------------------------------------------------
# Bulk-delay files
# -----------------------------------------------------------------------------

# Both files are flush with the west edge of the core, one on each side of
# the symbol pins, mirrored so that their pins face east.
set file_width  [[[lindex $files 0] getMaster] getWidth]
set file_height [[[lindex $files 0] getMaster] getHeight]
set channel     [expr {round(4.0 * $dbu)}]
place_macro [lindex $files 0] $core_west [expr {$middle - $channel - $file_height}] nearest MY $halo
place_macro [lindex $files 1] $core_west [expr {$middle + $channel}] nearest MY $halo

# -----------------------------------------------------------------------------
# Tap stores
# -----------------------------------------------------------------------------

# Store 0 holds the phase 0 taps and is flush with the south edge, store 1
# the phase 1 taps and is flush with the north edge. Both stand upright and
# mirrored, pins east. Store 1 starts where store 0 and both halos end, so the
# midline stays open above store 0 and below store 1.
set store_width  [[[lindex $stores 0] getMaster] getWidth]
set store_height [[[lindex $stores 0] getMaster] getHeight]
set store_west   [expr {$core_west + $file_width + $halo + round(10.0 * $dbu)}]

place_macro [lindex $stores 0] $store_west $core_south up MY $halo
place_macro [lindex $stores 1] [expr {$store_west + $store_width + 2 * $halo}] \
    [expr {$core_north - $store_height}] down MY $halo
