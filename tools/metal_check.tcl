# =============================================================================
# metal_check.tcl: wiring check and database of the patched layout
# =============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(CHECK_DEF)

# Opens, dead ends, rings and joints by metal alone, each listed
set faults [check_wiring -verbose]
puts "wiring faults: $faults"

# The router's own rules on every wire
detailed_route -check_only -output_drc $::env(CHECK_DIR)/check_drc.rpt

write_db $::env(CHECK_DIR)/txps.odb
