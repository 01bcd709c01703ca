# =============================================================================
# final_rc.tcl: M8 and M9 resistance for the drop analysis
# =============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis then stops
# on the straps (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
