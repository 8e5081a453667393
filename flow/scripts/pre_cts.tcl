# ============================================================================
# pre_cts.tcl  Clock wire model before the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, with
# 19, so the builder is given that layer's figures.
set_wire_rc -clock -layer M5
