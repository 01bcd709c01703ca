# =============================================================================
# eco.tcl: functional ECO on the released routed database
# =============================================================================

# Reads the release's final database and the patch that scripts/eco_cones.py
# wrote, adds the new registers and the new fan-in cones, reconnects the
# changed registers, removes the logic left dead, places the new cells with
# every other cell locked, clocks the new registers from leaves of the
# existing tree, stitches them into the scan chains, adds the spare clusters,
# moves the SRAM clock branches, repairs timing where the patch changed it,
# and routes the touched nets. The result takes the place of the routed and
# filled database of the flow, from which the flow's finishing step runs.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/scan_rules.tcl
source $::env(PROJECT_ROOT)/flow/eco_spares.tcl
source $::env(PROJECT_ROOT)/flow/eco_clock.tcl
source $::env(ECO_PATCH)

set ::clock_tree_built 1
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(ECO_OUT)

# Names of what the stage adds, removes and reroutes, for the record and
# for the exceptions of the sign-off comparison
set ::added   {}
set ::removed {}
set ::touched {}

set ::rerouted {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
        dict set ::rerouted [$net getName] 1
    }
}

# The release's names hold their brackets escaped, as the netlist reader
# wrote them; names from the patch are given the same form.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Boundary nets of the patch
# -----------------------------------------------------------------------------

# Where a cone input comes from in the released design. An input port is
# taken after its port buffer, so that the port's load stays as it was.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 960 "port $name not found"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [string match input* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 961 "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_[$inst getName]_[db_name $pin]"]
        $iterm connect $net
    }
    return $net
}

set ::tie_count 0
proc boundary_net {key near} {
    set block [ord::get_db_block]
    if {$key eq "const/0" || $key eq "const/1"} {
        set master [expr {$key eq "const/0" ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
        set name "eco_tie_[incr ::tie_count]"
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        lappend ::added $name
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm [expr {$key eq "const/0" ? "L" : "H"}]] connect $net
        return $net
    }
    if {[regexp {^port/(.+)$} $key -> name]} {
        return [port_net $name]
    }
    if {![regexp {^(.+)/([A-Za-z_]+)(\[[0-9]+\])?$} $key -> owner pin bit]} {
        utl::error FLW 962 "cannot read boundary $key"
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        utl::error FLW 963 "boundary $key: no instance $owner"
    }
    return [output_net $inst "$pin$bit"]
}

# -----------------------------------------------------------------------------
# New registers and cones
# -----------------------------------------------------------------------------

set nets {}

# Gate-level net names of the new netlist map to nets of the database: the
# boundary nets to what drives them in the release, the rest to new nets.
proc patch_net {net} {
    global nets
    if {[dict exists $nets $net]} {
        return [dict get $nets $net]
    }
    if {[dict exists $::eco_boundary $net]} {
        set found [boundary_net [dict get $::eco_boundary $net] {}]
        if {[dict exists $::new_loads $net] && [dict get $::new_loads $net] >= $::isolate_from} {
            set found [isolated $found]
        }
    } else {
        set found [odb::dbNet_create [ord::get_db_block] [db_name "eco_net_$net"]]
    }
    dict set nets $net $found
    touch $found
    return $found
}

# The scan enable reaches the registers through a buffer tree: a new register
# takes the branch of the nearest register, not the port.
proc scan_enable_near {x y} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set se [$inst findITerm SE]
        if {$se eq "NULL" || [$se getNet] eq "NULL" || ![is_flop $inst] || [string match eco_* [$inst getName]]} {
            continue
        }
        lassign [centre $inst] ox oy
        set distance [expr {hypot($ox - $x, $oy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set net [$se getNet]
        }
    }
    return $net
}

# Where the new cones put several loads on a net of the release, they hang
# on it behind a buffer of their own, so that the release's paths on that
# net see one pin more and not the cones' load (run 29: cfg_shift, whose new
# loads made the release's own sample paths miss by 5 ps). With a buffer on
# every boundary net, the route did not close (run 30).
set ::isolate_from 4
set ::new_loads {}
foreach entry $::eco_gates {
    lassign $entry name cell pins
    set master [[ord::get_db] findMaster $cell]
    foreach {pin net} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "INPUT" && [dict exists $::eco_boundary $net]} {
            dict incr ::new_loads $net
        }
    }
}
foreach entry $::eco_registers {
    lassign $entry name cell clock pins
    foreach {pin net} $pins {
        if {$pin ne "CLK" && $pin ne "QN" && [dict exists $::eco_boundary $net]} {
            dict incr ::new_loads $net
        }
    }
}
set ::isolation 0
proc isolated {net} {
    if {[string match eco_* [$net getName]]} {
        return $net
    }
    set block [ord::get_db_block]
    set name "eco_iso_[incr ::isolation]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    lappend ::added $name
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    touch $net
    return $output
}

set new_registers {}
foreach entry $::eco_registers {
    lassign $entry name cell clock pins
    set twin [scan_twin $db [$db findMaster $cell]]
    if {$twin eq "NULL"} {
        utl::error FLW 964 "$name: $cell has no scan twin"
    }
    set flop [odb::dbInst_create $block $twin [db_name $name]]
    lappend ::added [$flop getName]
    dict set new_registers $name [list $flop $clock]
}

# Boundary nets driven by the new registers are their QN nets
foreach {net key} $::eco_boundary {
    if {[regexp {^(.+)/QN$} $key -> owner] && [dict exists $new_registers $owner]} {
        set flop [lindex [dict get $new_registers $owner] 0]
        set qn [odb::dbNet_create $block [db_name "eco_net_$net"]]
        [$flop findITerm QN] connect $qn
        dict set nets $net $qn
        touch $qn
    }
}

foreach entry $::eco_gates {
    lassign $entry name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 965 "no master $cell"
    }
    set gate [odb::dbInst_create $block $master [db_name "eco_$name"]]
    lappend ::added [$gate getName]
    foreach {pin net} $pins {
        [$gate findITerm $pin] connect [patch_net $net]
    }
}

# Changed sinks take the new cone; the old cone's nets are kept for the sweep.
set old_nets {}
foreach entry $::eco_sinks {
    lassign $entry sink net
    if {![regexp {^(.+)/([A-Za-z_]+)(\[[0-9]+\])?$} $sink -> owner pin bit]} {
        utl::error FLW 966 "cannot read sink $sink"
    }
    if {$owner eq "port"} {
        utl::error FLW 967 "output port $pin$bit changed: not handled"
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        utl::error FLW 968 "sink $sink: no instance $owner"
    }
    set iterm [$inst findITerm "$pin$bit"]
    set previous [$iterm getNet]
    if {$previous ne "NULL"} {
        lappend old_nets $previous
        touch $previous
        $iterm disconnect
    }
    $iterm connect [patch_net $net]
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------

# Gates whose outputs reach nothing go, over and over, back from the
# disconnected pins. Registers, macros, clock cells and the new cells stay.
proc is_load_free {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[catch {$net getName}] || ![is_load_free $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [is_flop $driver] || [[$driver getMaster] isBlock]
        || [string match ICG* [[$driver getMaster] getName]] || [string match eco_* [$driver getName]]} {
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![is_load_free [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    lappend ::removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset ::touched [$output getName]
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        touch $input
        lappend queue $input
    }
}
utl::info FLW 969 "eco: [llength $::removed] dead cells removed"

# -----------------------------------------------------------------------------
# Clock and scan of the new registers
# -----------------------------------------------------------------------------

# Leaves are the clock nets of existing registers that reach the port through
# buffers alone; a new register takes the leaf of the nearest such register.
proc ungated_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[lindex [input_pins $driver] 0] getNet]
    }
    return ""
}

set leaf_registers {}
set roots {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $new_registers [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    set name [$clock_net getName]
    if {![dict exists $roots $name]} {
        dict set roots $name [ungated_root $clock_net]
    }
    if {[dict get $roots $name] ne ""} {
        lappend leaf_registers [list $inst [dict get $roots $name]]
    }
}

# Scan chains of the release, flop names from scan_in to scan_out
proc read_chains {path} {
    set chains {}
    set stream [open $path]
    set header {}
    while {[gets $stream line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index input output clock length]} {
            set current $index
            dict set header $index [list $input $output $clock]
            dict set chains $index {}
        } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
            dict lappend chains $current $flop
        } elseif {[string trim $line] ne ""} {
            utl::error FLW 970 "$path: cannot read '$line'"
        }
    }
    close $stream
    list $header $chains
}
lassign [read_chains $::env(ECO_CHAINS)] chain_header chains

# The patch's own cells are placed first, at the mean of the pins that they
# reach, so that the clock and scan links below see their final places.
proc place_near_pins {insts passes} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $insts {
            set sum_x 0; set sum_y 0; set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst || ![$peer isPlaced]} {
                        continue
                    }
                    lassign [centre $other] x y
                    set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
                }
                foreach bterm [$net getBTerms] {
                    lassign [centre $bterm] x y
                    set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
            }
        }
    }
}

set patch_insts [lmap name $::added { $block findInst $name }]
place_near_pins $patch_insts 6
foreach inst $patch_insts {
    if {![$inst isPlaced]} {
        utl::error FLW 971 "[$inst getName] has no placed neighbour"
    }
}

dict for {name entry} $new_registers {
    set flop [lindex $entry 0]
    set net [scan_enable_near {*}[centre $flop]]
    [$flop findITerm SE] connect $net
    touch $net
}

set leaf_choice {}
dict for {name entry} $new_registers {
    lassign $entry flop clock
    if {![regexp {^port/(.+)$} $clock -> port]} {
        utl::error FLW 972 "$name: clocked from $clock, only ungated clocks are handled"
    }
    lassign [centre $flop] x y
    set best ""
    foreach candidate $leaf_registers {
        lassign $candidate other root
        if {$root ne $port} {
            continue
        }
        lassign [centre $other] ox oy
        set distance [expr {hypot($ox - $x, $oy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf [[$other findITerm CLK] getNet]
        }
    }
    if {$best eq ""} {
        utl::error FLW 973 "$name: no leaf of $port"
    }
    [$flop findITerm CLK] connect $leaf
    touch $leaf
    dict set leaf_choice $name [list [$leaf getName] [expr {$best / double($::dbu)}]]
}

# Each new register goes into a chain of its clock, ahead of the chain flop
# nearest to it, which then shifts from the new register.
set inserted {}
dict for {name entry} $new_registers {
    lassign $entry flop clock
    regexp {^port/(.+)$} $clock -> port
    lassign [centre $flop] x y
    set best ""
    dict for {index flops} $chains {
        if {[lindex [dict get $chain_header $index] 2] ne $port} {
            continue
        }
        foreach other $flops {
            set inst [$block findInst $other]
            if {$inst eq "NULL" || [dict exists $new_registers $other]} {
                continue
            }
            lassign [centre $inst] ox oy
            set distance [expr {hypot($ox - $x, $oy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set target [list $index $other]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 974 "$name: no scan chain on $port"
    }
    lassign $target index next
    set next_si [[$block findInst $next] findITerm SI]
    set link [$next_si getNet]
    $next_si disconnect
    [$flop findITerm SI] connect $link
    $next_si connect [output_net $flop QN]
    touch $link
    touch [[$flop findITerm QN] getNet]
    set flops [dict get $chains $index]
    set position [lsearch -exact $flops $next]
    dict set chains $index [linsert $flops $position [$flop getName]]
    lappend inserted "$name chain $index before $next"
}

set record [open $out/scan_chains.txt w]
puts $record "# chain input output clock length, then the flops from scan_in to scan_out"
dict for {index flops} $chains {
    lassign [dict get $chain_header $index] input output clock
    puts $record "chain $index $input $output $clock [llength $flops]"
    foreach flop $flops {
        puts $record "  $flop"
    }
}
close $record

# -----------------------------------------------------------------------------
# Legal places
# -----------------------------------------------------------------------------

# Only the new cells move: every other instance is locked around the
# legalizer and set back to placed after it.
proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]
            && ![dict exists $::movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set ::movable {}
foreach name $::added {
    dict set ::movable $name 1
}
legalize
utl::info FLW 975 "eco: [llength $::added] cells added and placed, [llength $inserted] registers stitched"

# -----------------------------------------------------------------------------
# Spare cells and the SRAM clock branches
# -----------------------------------------------------------------------------

eco_spare_cells
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
foreach net [eco_sram_clock] {
    touch $net
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Wires of the touched nets go, the global route of the session takes them
# and the detailed route wires them again.
proc route_touched {out name} {
    set block [ord::get_db_block]
    foreach net_name [dict keys $::touched] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/${name}_drc.rpt -output_maze $out/${name}_maze.log -verbose 1
}

proc report_moved {label} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_insts $name] && ![string match FILLER* $name]
            && [lindex [dict get $::start_insts $name] 0] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    utl::info FLW 977 "eco: after $label, [llength $moved] start cells moved [lrange $moved 0 4]"
}

report_moved "the patch and spares"
set_thread_count $::env(NUM_CORES)
route_touched $out patch
report_moved "the patch route"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Timing from the extracted patched layout. Repair may buffer and size the
# new cells and the nets that the patch touched, and nothing else: every
# start instance and every other net is held for it.
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc worst_slacks {label} {
    set line "eco: $label"
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -path_group clk]
            set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
            append line " $corner $delay $slack"
        }
    }
    utl::info FLW 978 $line
}

extract_and_read $out/patch.spef
worst_slacks "clk slack after the patch route"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > $out/patch_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} > $out/patch_hold.txt

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $::touched [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
# Repair aims past zero: the patched paths are timed from extraction here,
# but on wires that the second route changes again (run 33: +1.7 ps after a
# repair that aimed at zero).
set ::eco_setup_margin 40
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
set ::touched {}
global_route -start_incremental
repair_design
repair_timing -setup -sequence "sizeup,buffer" -setup_margin $::eco_setup_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach object $held {
    $object setDoNotTouch 0
}
# Repair's cells take the stage's prefix, so that the sign-off comparison
# can tell them from the release's own repair cells.
set ::movable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        if {![string match eco_* $name]} {
            if {![$inst rename "eco_$name"]} {
                utl::error FLW 980 "cannot rename $name"
            }
            set name "eco_$name"
        }
        dict set ::movable $name 1
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
utl::info FLW 979 "eco: repair added [dict size $::movable] cells"

# Repair may shift a held neighbour to make room (run 34: one cell). Each
# start cell goes back to its place, and the legalizer finds the new cells
# room around it.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} {
        set place [lindex [dict get $start_insts $name] 0]
        if {$place ne [$inst getLocation]} {
            $inst setLocation {*}$place
            utl::info FLW 982 "eco: $name put back to its place"
        }
    }
}
legalize
report_moved "the repair"
route_touched $out repair
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_moved "the fill"

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set record [open $out/changes.txt w]
set moved 0
set resized 0
set added_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} {
        lassign [dict get $start_insts $name] location master
        if {$location ne [$inst getLocation]} { incr moved; puts $record "moved $name" }
        if {$master ne [[$inst getMaster] getName]} { incr resized; puts $record "resized $name $master [[$inst getMaster] getName]" }
    } else {
        lappend added_cells $name
        puts $record "added $name [[$inst getMaster] getName]"
    }
}
foreach name $::removed {
    puts $record "removed $name"
}
dict for {name choice} $leaf_choice {
    puts $record "clock $name [lindex $choice 0] [format %.2f [lindex $choice 1]]"
}
foreach line $inserted {
    puts $record "scan $line"
}
close $record
utl::info FLW 976 "eco: [llength $added_cells] cells added, [llength $::removed] removed, $resized resized, $moved moved, [dict size $::rerouted] nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
