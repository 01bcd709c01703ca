# =============================================================================
# handoff_sdc.tcl: one mode's self-contained hand-off SDC
# =============================================================================

# -----------------------------------------------------------------------------
# Final netlist and parasitics
# -----------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design txps

# The parasitics come before the constraints, so that the port budgets pick
# their reference register from the extracted clock tree.
read_spef $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Written SDC
# -----------------------------------------------------------------------------

set written $::env(HANDOFF_SDC)
write_sdc -no_timestamp $written

# The file goes to the chip team alone, so it may neither source a file nor
# name one. A pin name holds slashes too, but never starts with one.
set handle [open $written]
set text [read $handle]
close $handle
set refused {}
foreach line [split $text \n] {
    if {[regexp {^\s*source\b} $line] || [regexp {(^|[\s\{\["'])(/|~|\.\./)} $line]} {
        lappend refused $line
    }
}
if {[llength $refused]} {
    file rename -force $written $written.refused
    puts "handoff_sdc: [llength $refused] lines source or name a file, for example: [lindex $refused 0]"
    exit 1
}

# -----------------------------------------------------------------------------
# Timing seen by the writing session
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts sdc_summary.tcl]
