# =============================================================================
# clock_early.tcl: port register gates on a branch of their own
# =============================================================================

source $::env(PROJECT_ROOT)/flow/eco_clock.tcl

# The sample register gates sit at the end of the gated branches and see the
# clock about 25 ps after the mean arrival, which the sample ports pay for.
# Each group of them that shares a leaf net gets a buffer of its own, fed
# from the net that lies the given number of buffers further up and placed
# beside the leaf buffer that it replaces for them.
proc clock_port_branch {patterns levels} {
    set block [ord::get_db_block]

    # clock pins by leaf net
    set groups {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            utl::error FLW 960 "$name has no clock pin on a net"
        }
        dict lappend groups [[$pin getNet] getName] $pin
    }
    if {![dict size $groups]} {
        utl::error FLW 961 "no cell matches $patterns"
    }

    # new branch buffers
    set added {}
    dict for {leaf_name pins} $groups {
        set branch [$block findNet $leaf_name]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [eco_clock_driver $branch]
            set kind   [expr {$driver eq "NULL" ? "no cell" : [[[$driver getInst] getMaster] getName]}]
            if {![string match BUF* $kind]} {
                utl::error FLW 962 "[$branch getName] is driven by $kind, not by a buffer"
            }
            if {$level == 0} {
                set beside [$driver getInst]
            }
            set branch [[eco_clock_input [$driver getInst]] getNet]
        }

        set index 0
        while {[$block findInst clk_port_$index] ne "NULL"} {
            incr index
        }
        set name   clk_port_$index
        set buffer [odb::dbInst_create $block [$beside getMaster] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $buffer setLocation {*}[$beside getLocation]
        $buffer setPlacementStatus PLACED
        [eco_clock_input $buffer] connect $branch
        [eco_clock_output $buffer] connect $output
        foreach pin $pins {
            $pin disconnect
            $pin connect $output
        }
        lappend added $buffer
        utl::info FLW 963 "$name ([[$beside getMaster] getName]) drives [llength $pins] port register clock pins\
            from [$branch getName], beside [$beside getName], in place of $leaf_name"
    }
    global_connect

    # legalize the new buffers alone
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Repair would resize the hand-placed buffers and undo the branch.
    foreach inst $added {
        $inst setDoNotTouch 1
    }
    return $added
}
