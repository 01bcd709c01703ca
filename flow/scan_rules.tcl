# =============================================================================
# scan_rules.tcl: clock roots, synchronizers and scan twins
# =============================================================================

# Follows a net back through buffers, inverters and clock gates to the port
# that drives it, or returns an empty string.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
            set net [$clock_pin getNet]
        } else {
            set inputs [input_pins $inst]
            if {[llength $inputs] != 1} {
                return ""
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return ""
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Edge-triggered data registers; clock gates have no D pin.
proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && [$master getType] eq "CORE"
          && [$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

# The flop or port that drives a net through buffers and inverters alone,
# as {flop INST}, {port NAME} or {logic}.
proc data_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return logic
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return [list flop $inst]
        }
        set inputs [input_pins $inst]
        if {[llength $inputs] != 1} {
            return logic
        }
        set net [[lindex $inputs 0] getNet]
    }
    return logic
}

# Synchronizer stages as a dict of instance name to 1 or 2. A first stage
# takes an asynchronous port or a flop of the other clock with no logic
# between, and a second stage takes a first stage.
proc synchronizer_stages {block async_ports} {
    set roots {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst]} {
            dict set roots [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
        }
    }

    set stages {}
    set sources {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        set name [$inst getName]
        set source [data_source [[$inst findITerm D] getNet]]
        dict set sources $name $source
        lassign $source kind origin
        if {$kind eq "port" && $origin in $async_ports} {
            dict set stages $name 1
        } elseif {$kind eq "flop" && [dict get $roots [$origin getName]] ne [dict get $roots $name]} {
            dict set stages $name 1
        }
    }

    dict for {name source} $sources {
        lassign $source kind origin
        if {$kind eq "flop" && [dict exists $stages [$origin getName]] && ![dict exists $stages $name]} {
            dict set stages $name 2
        }
    }
    return $stages
}

# DFFHQNxN has the same QN polarity as SDFHxN, so the swap needs no inverter.
proc scan_twin {db master} {
    set name [$master getName]
    if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin]} {
        return NULL
    }
    return [$db findMaster $twin]
}
