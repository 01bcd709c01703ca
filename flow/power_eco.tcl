# =============================================================================
# power_eco.tcl: the grade's power ECO on the repaired layout
# =============================================================================

# Two steps lower the grade's power at the slack that route repair leaves
# (run record 24).
#
# A register of size 4 draws about 1.6 times the clock pin power of one of
# size 1 to 3 at TT, every cycle, whatever its data do, and its clock pin
# loads the tree 35% more. Repair takes it for its shorter clock to output
# delay, on the sample registers and the window's decoded symbols. Each one
# takes size 3 of its own threshold, size 4 is kept out, and setup is
# repaired to the route repair's margin by the cells after the register.
#
# Logic cells and registers then take the LVT cell of their size and
# smaller sizes wherever the paths through them keep the recovery margin of
# route repair, in two passes. A static control's buffers keep a slack that
# is no timing margin, and a smaller one may leave its pins' slew past the
# limit (the scan enable of 64 registers read 0.84 ns at SS, run 142), so
# the slew, load and fanout limits are repaired after each pass. Hold is
# repaired after each step as after routing, and the changed cells are
# placed and routed again.

source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design power_start.odb power_start.sdc
set_propagated_clock [all_clocks]

set eco_dont_use "$::env(DONT_USE_CELLS) SDFHx4_*"
set_dont_use $eco_dont_use

set block [ord::get_db_block]
set out   $::env(REPAIR_OUT)
set_thread_count $::env(NUM_CORES)

source $::env(PROJECT_ROOT)/flow/repair_common.tcl

set start_insts [placement_snapshot]
extract_and_read $out/start.spef
worst_slacks "start"

remove_fillers
global_route -start_incremental

set db      [ord::get_db]
set swapped {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx4_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> vt]} {
        $inst swapMaster [$db findMaster SDFHx3_ASAP7_75t_$vt]
        lappend swapped [$inst getName]
    }
}
utl::info FLW 980 "power: [llength $swapped] registers of size 4 to size 3"
worst_slacks "swapped"

repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN)
place_and_route_changes $start_insts {} power

# -----------------------------------------------------------------------------
# Smaller cells where slack allows
# -----------------------------------------------------------------------------

# The layout tool's own power recovery took its resizing back whole on this
# layout, since its last step left paths below the margin (run record 24).
# Here each logic cell in turn takes the LVT cell of its size, and then each
# smaller size of its kind, as long as the worst path through its output
# keeps the recovery margin at SS on the extracted wires. XOR2 and XNOR2
# keep their size: the kit's size 1 has larger inputs and area than size 2.
# Nor does a cell whose loads are at least half XOR2 and XNOR2 inputs:
# smaller such drivers saved 0.22 mW and their loads drew 0.32 mW more from
# the slower edges (run record 24). Registers take part, with the paths to
# their data pin: sizes 1 to 3 load the clock alike. Synchronizers, the
# clock network, spares and the port buffers, which set the pins' load and
# drive in the views, are left alone. Hold buffers take part: a smaller one
# only delays more.
proc cell_kind {master} {
    if {[regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> base size suffix vt]} {
        return [list $base $size $suffix $vt]
    }
    return {}
}

proc smaller_masters {master ladders} {
    lassign [cell_kind $master] base size suffix vt
    set masters {}
    if {$vt eq "SL" && [dict exists $ladders $base/L/$size$suffix]} {
        lappend masters [dict get $ladders $base/L/$size$suffix]
        set vt L
    }
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
        if {[dict exists $ladders $base/$vt/size/$smaller]} {
            lappend masters [dict get $ladders $base/$vt/size/$smaller]
        }
    }
    return $masters
}

# A net whose input pins are at least half XOR2 or XNOR2 inputs
proc xor_loads {net} {
    set loads 0
    set xors  0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[regexp {^X(N)?OR2} [[[$iterm getInst] getMaster] getName]]} {
                incr xors
            }
        }
    }
    expr {$xors > 0 && 2 * $xors >= $loads}
}

proc dont_use {name} {
    foreach pattern $::eco_dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc downsize_for_power {margin} {
    set db [ord::get_db]

    # by kind and threshold: one cell of each size, the plain one where
    # both a plain and an f cell exist, and each cell by size and suffix
    set ladders {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            set kind [cell_kind $name]
            if {$kind eq "" || ([$master isSequential] && ![string match SDFH* $name]) || [dont_use $name]} {
                continue
            }
            lassign $kind base size suffix vt
            if {$base in {XOR2 XNOR2}} {
                continue
            }
            dict set ladders $base/$vt/$size$suffix $name
            if {$suffix eq "" || ![dict exists $ladders $base/$vt/$size]} {
                dict set ladders $base/$vt/size/$size $name
            }
        }
    }
    set tried   0
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set register [string match SDFH* $master]
        if {[$inst isDoNotTouch] || ([[$inst getMaster] isSequential] && !$register) || [cell_kind $master] eq ""
            || [regexp {^(clk|input|output|spare)} $name] || ($register && [string match *sync* $name])} {
            continue
        }
        set output [$inst findITerm [expr {$register ? "QN" : "Y"}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [xor_loads [$output getNet]]} {
            continue
        }
        set pins [list -through [get_pins [string map {[ \\[ ] \\]} [$output getName]]]]
        if {$register} {
            lappend pins -to [get_pins [string map {[ \\[ ] \\]} [[$inst findITerm D] getName]]]
        }
        set kept $master
        foreach smaller [smaller_masters $master $ladders] {
            incr tried
            $inst swapMaster [$db findMaster $smaller]
            set slack ""
            foreach {option pin} $pins {
                foreach path [find_timing_paths $option $pin -path_delay max -scenes slow] {
                    set path_slack [get_property $path slack]
                    if {$slack eq "" || $path_slack < $slack} {
                        set slack $path_slack
                    }
                }
            }
            if {$slack ne "" && $slack < $margin} {
                break
            }
            set kept $smaller
        }
        $inst swapMaster [$db findMaster $kept]
        if {$kept ne $master} {
            incr changed
        }
    }
    utl::info FLW 982 "power: $changed cells took a smaller or LVT cell, $tried tried"
    return $changed
}

# A cell visited early saw the larger inputs of cells that shrank after it,
# so a second pass on the layout extracted again takes what they gave back.
for {set pass 1} {$pass <= 2} {incr pass} {
    set downsize_start [placement_snapshot]
    remove_fillers
    global_route -start_incremental
    set changed [downsize_for_power $::env(REPAIR_RECOVER_MARGIN)]
    repair_design
    worst_slacks "downsized_$pass"
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_RECOVER_MARGIN)
    place_and_route_changes $downsize_start {} smaller_$pass
    if {!$changed} {
        break
    }
}

hold_on_extracted hold

set left 0
foreach name $swapped {
    if {[string match SDFHx4_* [[[$block findInst $name] getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    utl::error FLW 981 "power: $left registers of size 4 after repair"
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} > $out/power_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout capacitance slew} > $out/power_hold.txt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
