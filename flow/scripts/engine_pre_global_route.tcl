# ============================================================================
# engine_pre_global_route.tcl  Port buffers and trunk wiring rule
# ============================================================================

source $::env(FLOW_SCRIPTS)/engine_port_buffers.tcl

# Setup repair after global routing aims above zero (ROUTE_SETUP_MARGIN_PS in
# the configuration says why); only this session's repair reads it from here.
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN_PS)

# ----------------------------------------------------------------------------
# Clock trunk rule
# ----------------------------------------------------------------------------
# The trunk was balanced on estimated wire, so its routed wire must not stray
# far from it. Double spacing from M4 up keeps its coupling small, and triple
# width on M6 and M7 its resistance low. M4 and M5 keep the single width: the
# platform allows only rectangles on them, and with double width there
# detailed routing of route_engine_06 stopped at 79 violations, all on the
# trunk's jogs and vias on M4 and M5 (72 of them rectangle-only). The width
# on M6 and M7 is an odd multiple of the minimum, since the kit's rules
# M6.W.3 and M7.W.3 forbid even ones: the double width of route_engine_07
# broke M6.W.3 at the ends of the trunk's M6 pieces in sign-off.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
utl::info FLW 963 "Clock trunk rule on $trunk_nets nets."
