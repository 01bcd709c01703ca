# =============================================================================
# pdn.tcl: M1 and M2 rails, M8 and M9 mesh, M9 pins
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M9 straps are the supply pins. They run the full height of the die at
# a fixed pitch from its west edge, so copies stacked north to south continue
# each other's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The ring's M8 sides tie the M9 straps together in the core margin, north
# and south. The M8 straps over the rows are drawn after pdngen, in
# grid_straps.tcl, because pdngen would leave the rails beside them without
# stacks.
add_pdn_ring -grid core -layers {M8 M9} -widths 0.6 -spacings 0.5 -core_offsets 1.5

# Straps of each net every 5.4 um, so that both nets cross every macro,
# the 6.08 um bulk-delay files included.
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 5.4 -offset 1.0 -spacing 1.9 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}

# Vias above M6 need a wider cut pitch than pdngen takes by default (V6 and
# V8 spacing), and the stacks from the rails are kept to two cuts so that
# they block few signal tracks.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The M4 supply stripes of each SRAM rise to the M9 straps that cross it.
# Over the macros, where no signal tracks are lost, the stacks take six cuts
# a layer. At seven the M7 pads grow past the rule's 0.64 um (M7.W.2). The
# drop analysis feeds each stripe at its middle, and a bulk-delay file is
# crossed by one M9 strap of each net only, so these stacks carry the
# file's whole current.
#
# GRID_FILE_STRAPS (1.2 GHz grade) gives the bulk-delay files a grid of their
# own. The VSS strap that crosses a file lies 1.7 um from the middle of its
# stripes, so half of a file's VSS drop lies along its M4 stripes. Two M5
# VSS straps beside the middle join every VSS stripe there, and an M6 VSS
# strap along each stripe carries the current to the M9 strap, in parallel
# with the M4. The VDD strap already crosses the stripes near their middle.
# The V6 cuts of an M6 strap's stack are bars 0.288 um long, which stood
# 34 nm apart at the default pitch, against the rule's 45 nm (run 63).
set file_straps [expr {[info exists ::env(GRID_FILE_STRAPS)] && $::env(GRID_FILE_STRAPS)}]
set macro_cells [expr {$file_straps ? {fakeram_256x64} : {fakeram_256x64 fakeregfile_32x46}}]

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 6

if {$file_straps} {
    define_pdn_grid -name files -voltage_domains CORE -macro -cells {fakeregfile_32x46}
    add_pdn_stripe -grid files -layer M5 -nets VSS -width 0.312 -pitch 0.8 -offset 1.8 -number_of_straps 2
    add_pdn_stripe -grid files -layer M6 -nets VSS -width 0.288 -pitch 1.536 -offset 1.488
    add_pdn_connect -grid files -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 6
    add_pdn_connect -grid files -layers {M4 M5}
    add_pdn_connect -grid files -layers {M5 M6}
    add_pdn_connect -grid files -layers {M6 M9} -cut_pitch {0.34 0.114}
}
