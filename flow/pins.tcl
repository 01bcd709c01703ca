# =============================================================================
# pins.tcl: ports by edge, interface and lane stripe
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {double([$die xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set middle     [expr {($core_south + $core_north) / 2.0}]

# Places ports one after another along an edge, from a start with a pitch,
# in um. West and east pins are on M4, south and north pins on M5.
proc place_row {ports edge start pitch} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
    set position $start
    foreach port $ports {
        switch $edge {
            west  { place_pin -pin_name $port -layer M4 -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M4 -location [list $die_width $position] -force_to_die_boundary }
            south { place_pin -pin_name $port -layer M5 -location [list $position 0] -force_to_die_boundary }
            north { place_pin -pin_name $port -layer M5 -location [list $position $die_height] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# -----------------------------------------------------------------------------
# West edge
# -----------------------------------------------------------------------------

# Symbols sit at the middle of the west edge with clk among them, between the
# two bulk-delay files.
set symbols [concat [bus sym_data 32] sym_valid sym_frame]
set half    [expr {[llength $symbols] / 2}]
set symbols [concat [lrange $symbols 0 [expr {$half - 1}]] clk [lrange $symbols $half end]]
set symbol_pitch 0.192
place_row $symbols west [expr {$middle - $half * $symbol_pitch}] $symbol_pitch

# The AHB-Lite slave, its clock and its reset fill the west edge below the
# lower bulk-delay file.
set ahb [concat hresetn hclk ahb_sel [bus ahb_trans 2] ahb_write [bus ahb_size 3] ahb_ready \
             [bus ahb_addr 13] [bus ahb_wdata 32] ahb_readyout ahb_resp [bus ahb_rdata 32]]
place_row $ahb west [expr {$core_south + 0.5}] 0.24

# Reset and test ports fill the west edge above the upper bulk-delay file.
set test [concat rst_n test_mode scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $test west [expr {$core_north - 0.5 - ([llength $test] - 1) * 0.48}] 0.48

# -----------------------------------------------------------------------------
# East edge
# -----------------------------------------------------------------------------

# Sample j comes from lane j/2 of phase j%2. Phase 0 lanes stack south of the
# midline and phase 1 lanes north of it, lane 0 nearest, and each lane's 20
# pins sit at its own stripe.
set stripe [expr {($core_north - $core_south) / 16.0}]
set sample_pitch 0.24
for {set sample 0} {$sample < 16} {incr sample} {
    set lane  [expr {$sample / 2}]
    set phase [expr {$sample % 2}]
    set side  [expr {$phase == 0 ? -1 : 1}]
    set centre [expr {$middle + $side * ($lane + 0.5) * $stripe}]
    set bits {}
    for {set bit 0} {$bit < 20} {incr bit} {
        lappend bits "smp_data\[[expr {20 * $sample + $bit}]\]"
    }
    place_row $bits east [expr {$centre - 9.5 * $sample_pitch}] $sample_pitch
}
place_row smp_valid east $middle 0

# -----------------------------------------------------------------------------
# Sync bus
# -----------------------------------------------------------------------------

# Inputs on the south edge and outputs on the north edge share x offsets and
# layer, so stacked copies abut pin to pin.
set sync_start [expr {$die_width - 16.0}]
place_row [concat sync_in_frame sync_in_swap [bus sync_in_time 8]] south $sync_start 0.48
place_row [concat sync_out_frame sync_out_swap [bus sync_out_time 8]] north $sync_start 0.48
