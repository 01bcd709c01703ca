# =============================================================================
# metal_route.tcl: routes the patched nets around held wiring
# =============================================================================

# Every net outside the patch is made special, so that the router treats its
# wiring as fixed: it neither moves nor reroutes it. Only the patched nets are
# routed, on the layers that the plan lets change. Their wiring on the other
# layers comes in as special wiring of the same nets, which the router keeps.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $::env(ECO_HELD_LEF)
read_def $::env(ECO_PATCHED_DEF)

# Held nets
set changed [split [string trim [read [open $::env(ECO_CHANGED)]]] "\n"]
set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
  if {[lsearch -exact $changed [$net getName]] >= 0} {
    $net clearSpecial
    continue
  }
  if {![$net isSpecial]} {
    $net setSpecial
    incr held
  }
}
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "patched net $name is missing"
  }
}
puts "held nets: $held, patched nets: [llength $changed]"

# Patched nets
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1
write_def $::env(ECO_OUT)/routed.def
