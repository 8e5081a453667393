# ============================================================================
# block_views.tcl  Timing view and abstract of a hardened block
# ============================================================================

# Run once a corner, with CORNERS naming only that one.
# The flow's own copy of the constraints drives the clock port, so the
# design is read here and the constraints taken afresh without that driver.
set ::env(ACL_TIMING_VIEW) 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The view holds the latency of the tree, not the source's.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
