# =============================================================================
# clock_tree.tcl: clock arrival at every register clock pin
# =============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CLOCK_CORNER)
set out      $::env(CLOCK_OUT)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef

foreach flavour {LVT RVT SLVT} {
    foreach family [list AO_${flavour}_${corner}_nldm_211120.lib.gz \
                         INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                         OA_${flavour}_${corner}_nldm_211120.lib.gz \
                         SEQ_${flavour}_${corner}_nldm_220123.lib \
                         SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$family
    }
}

# The macros have a typical view only, which serves every corner.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

read_def $::env(CLOCK_DEF)

# Insertion delay is counted from an ideal edge at the clock pin, without
# on-chip variation, so the SDC's port drivers are skipped and its derates
# taken out again.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(CLOCK_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed
    }
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {$routed > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out.spef
    read_spef $out.spef
    file delete $out.spef
    set parasitics "extracted from $routed routed nets"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routing"
}

set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

set macros {fakeram_256x64 fakeregfile_32x46}
set report [open $out w]
puts $report "# design $::env(CLOCK_DEF)"
puts $report "# corner $corner"
puts $report "# parasitics $parasitics"

foreach clock {clk hclk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        puts $report "# missing clock $clock"
        continue
    }
    set pins [all_registers -clock_pins -rise_clock $clock]
    foreach inst [get_cells -quiet -filter "ref_name == fakeram_256x64 || ref_name == fakeregfile_32x46"] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin is_clock] && $clock in [get_full_name [get_property $pin clocks]]} {
                lappend pins $pin
            }
        }
    }
    foreach pin [lsort -unique $pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {$master in $macros ? "sram" : "register"}]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        puts $report [format "%s %s %s %s %s %s" $clock $kind [get_full_name $pin] $master $early $late]
    }
}
puts $report "# end"
close $report
