# =============================================================================
# scan_swap.tcl: every flop but the synchronizers to its scan twin
# =============================================================================

source $::env(PROJECT_ROOT)/flow/scan_rules.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizers [synchronizer_stages $block {rst_n hresetn}]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# The kit has no working scan replacement, so each flop is rebuilt as its twin
# under the same name, with SE on scan_en and SI left open for the stitch.
set swapped 0
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $synchronizers [$inst getName]]} {
        continue
    }
    set twin [scan_twin $db [$inst getMaster]]
    if {$twin eq "NULL"} {
        utl::error FLW 902 "[$inst getName]: [[$inst getMaster] getName] has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 903 "scan swap: $swapped flops, [dict size $synchronizers] synchronizer flops kept"

# Exceptions that named a swapped flop went with it, so the crossing
# constraints are read again for the new instances.
source $::env(PROJECT_ROOT)/constraints/txps_crossings.sdc
