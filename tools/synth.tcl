# =============================================================================
# synth.tcl: gatesyn synthesis of txps at the slow corner
# =============================================================================

set platform $::env(PLATFORM_DIR)
set library  $platform/lib/NLDM
set out_dir  $::env(SYNTH_DIR)

set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Every threshold flavour is offered at SS. The SRAM views come last, since
# the first file sets the units.
foreach vt $::env(SYNTH_VT) {
    read_liberty $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $library/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan swap needs one for every flop.
set_dont_use $::env(SYNTH_DONT_USE)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_TOP) -parameter TAPS=$::env(TAPS) {*}$::env(RTL_FILES)

# Registers keep their RTL names and are never merged, so that the sign-off
# RTL comparison can pair them.
set_register_policy keep
set_keep_registers

# Every clock gate of the RTL stays, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims 5% past the layout's late derate, which leaves room for the
# wires and buffers that placement adds.
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# A goal other than the default balanced one, where the level names it
set goal {}
if {[info exists ::env(SYNTH_GOAL)]} {
    set goal [list -goal $::env(SYNTH_GOAL)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$goal -stages $out_dir/stages

write_netlist $out_dir/$::env(DESIGN_TOP).v
report_results               > $out_dir/results.txt
report_estimate              > $out_dir/estimate.txt
report_cell_usage -flat      > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------

# Logic cells as the sign-off size check counts them: buffers and ties aside.
# The threshold flavour is the suffix of the cell name (L, R or SL).
set counts [dict create all 0 logic 0 buffer 0 tie 0 register 0 macro 0 L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr counts all
    if {[get_property $cell is_macro]} {
        dict incr counts macro
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffer
    } elseif {[string match TIE* $ref]} {
        dict incr counts tie
    }
    if {[string match DFF* $ref]} {
        dict incr counts register
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $ref -> flavour]} {
        dict incr counts $flavour
    }
}
dict set counts logic [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie]}]

set record [open $out_dir/counts.txt w]
puts $record "taps $::env(TAPS)"
dict for {name value} $counts {
    puts $record "$name $value"
}
puts $record [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / [dict get $counts all]}]]
close $record
