# =============================================================================
# txps.frozen.toml: release 1.2 against the release 1.1 layout
# =============================================================================

# Release 1.2 is a metal-only ECO on the release 1.1 layout, which the flow
# rebuilds from the RTL of both releases. Two spare cells of cluster 5 take
# the new read-clear term (flow/metal_eco.toml), so no cell is added,
# removed, moved or resized, and only M1 to M3 with V1 and V2 are rewired.

[frozen]
start  = "build/txps/eco/final/txps.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 makes a read of CLIP clear it by rewiring spare cells of the release 1.1 layout on M1 to M3 and their vias; every cell, fill and tap stays in place, and V3 and every layer above it are unchanged"
