# ============================================================================
# post_cts.tcl  SRAM clock taps, scan order and repair against the tree
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins]} {
    source $::env(FLOW_SCRIPTS)/sram_clock_tap.tcl
}
if {[info exists ::clock_trunk_leaves]} {
    source $::env(FLOW_SCRIPTS)/engine_clock_balance.tcl
}

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew
utl::info FLW 945 "Hold endpoints below zero before repair: [sta::endpoint_violation_count min]"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
