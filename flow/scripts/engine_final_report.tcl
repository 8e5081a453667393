# ============================================================================
# engine_final_report.tcl  Resistance of the top metals before the report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the engine's supply straps
# lie there, so the report's grid analysis stops (PSM-0021). The figures are
# the sheet resistances of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
