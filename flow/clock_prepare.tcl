# =============================================================================
# clock_prepare.tcl: clock wire estimate and SRAM clock pins
# =============================================================================

# The platform estimates clock wires at about 51 ohm/um, while M5, on which
# much of the tree is routed, has 19 ohm/um. The stock estimate builds a tree
# that is too long.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder gives the macros a tree of their own, clocked well ahead
# of the registers. Their clock pins are taken off the clock net here and
# joined to the register tree once it stands (clock_repair.tcl).
set sram_clock_pins {fakeram_256x64 {clk} fakeregfile_32x46 {rclk wclk}}

set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} {
        continue
    }
    foreach pin [dict get $sram_clock_pins $master] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 910 "[$inst getName]/$pin has no clock net"
        }
        lappend ::detached_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 911 "[llength $::detached_clock_pins] SRAM clock pins taken off the clock nets"
