# ============================================================================
# config.mk  Flow settings of the acl_engine top
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PROJECT_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS      = $(PROJECT_DIR)/flow/scripts
export CONSTRAINTS_DIR   = $(PROJECT_DIR)/constraints

export PLATFORM          = asap7
export DESIGN_NAME       = acl_engine
export DESIGN_NICKNAME   = acl_engine
export VERILOG_FILES     = $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.v $(PROJECT_DIR)/rtl/lib/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl/lib
export SDC_FILE          = $(CONSTRAINTS_DIR)/acl_engine.sdc

# The slice enters as a hardened block, by the views of its own run.
export SLICE_VIEWS      ?= $(PROJECT_DIR)/build/flow/acl_slice/results/asap7/acl_slice/base
export ADDITIONAL_LEFS   = $(SLICE_VIEWS)/acl_slice.lef
export ADDITIONAL_LIBS   = $(SLICE_VIEWS)/acl_slice_slow.lib
export ADDITIONAL_GDS    = $(SLICE_VIEWS)/6_final.gds

# RVT comes first, so flip-flops, ties and clock buffers are RVT. With SLVT
# offered, the mapper put 39% of the slice's cells there, over the 25% limit,
# so LVT alone serves the faster paths.
export ASAP7_USE_VT      = RVT LVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/acl_slice_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/acl_slice_fast.lib

# The platform assigns this list plainly, so it is overridden here. DFFHQx4
# has no scan twin, scan flip-flops enter only by the scan swap, and ICGx1 stays
# free for the clock-gate wrapper.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* \
                                 ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The flow SDC sources the functional one, so the period is given here.
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export DFF_LIB_FILE            = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ADDER_MAP_FILE          =
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The north row stands on the keep-out's lower edge at y 120 um, so the die
# is as tall as that and one slice.
export DIE_AREA                = 0 0 700 222
export CORE_AREA               = 0.54 0.54 699.408 221.4
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

export POST_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_SCRIPTS)/engine_floorplan.tcl
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TCL                 = $(FLOW_SCRIPTS)/engine_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export IO_PLACER_H             = M4
export IO_PLACER_V             = M5
export PRE_IO_PLACEMENT_TCL    = $(FLOW_SCRIPTS)/engine_pins.tcl

export SCAN_CHAINS             = 16 clk 17 clk 18 pclk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/engine_global_place.tcl
export PRE_DETAIL_PLACE_TCL    = $(FLOW_SCRIPTS)/engine_pre_detail.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/place_report.tcl

# At the platform's density of 0.60, global placement packed the result
# queue and merge into the spine's east end (60% of y 110 to 120 um and 31%
# of y 100 to 110 um at x 650 to 700 um), though their region reaches down to
# y 0, and detailed routing of route_engine_05 left 17,000 of its 18,800
# first-pass violations there (shorts and end-of-line spacing on M2 to M4).
# A lower target spreads them down the region.
export PLACE_DENSITY           = 0.45

# The first routed engine broke the 320 ps slew limit on 174 pins of the
# merge's long nets, whose wires came out longer than their estimates, so
# repair aims below the limits.
export SLEW_MARGIN             = 30
export CAP_MARGIN              = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/engine_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export FLOW_SDC                = $(SDC_FILE)
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/post_cts.tcl
export CLOCK_SINK_REACH_UM     = 30
export SCAN_ENDS_AT_PORTS      = 1

# The slices' input registers read hold 4 to 6 ps worse in flat timing than on
# their views, so the engine's paths into them are repaired with that margin.
export HOLD_SLACK_MARGIN       = 15

# Setup repair after global routing took out 99 buffers, and left repair
# buffers of the merge driving 400 um of bare wire (1.02 ns of slew in
# route_engine_03).
export SKIP_BUFFER_REMOVAL     = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export FASTROUTE_TCL           = $(FLOW_SCRIPTS)/engine_fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/engine_pre_global_route.tcl

# Setup repair after global routing ended at +0.07 ps on its own estimates, and
# the legalizing and rerouting after it cost up to 25 ps on the result queue's
# write select (-25.2 ps at SS in route_engine_05), so that repair aims above
# zero. engine_pre_global_route.tcl sets it for that repair only, since the
# tree stage's repair reads the same variable.
export ROUTE_SETUP_MARGIN_PS   = 20

# ----------------------------------------------------------------------------
# Route ECO
# ----------------------------------------------------------------------------
# The routed design is timed on its extracted parasitics and repaired
# (engine_route_eco.tcl). The broadcast to pair 3 lost 50 ps from global to
# detailed routing in route_engine_07 (+20.86 to -29.92 ps at SS), so setup is
# repaired to 20 ps above zero; hold keeps the tree stage's 15 ps. Slew is
# repaired to 10% under the limit: the routed engine had four pins at 321 to
# 335 ps against 320 ps at SS, and the 30% of the earlier stages would send
# hundreds of nets that meet the limit back to routing.
export ROUTE_ECO_SETUP_MARGIN_PS = 20
export ROUTE_ECO_HOLD_MARGIN_PS  = 15
export ROUTE_ECO_SLEW_MARGIN     = 10
export ROUTE_ECO_CAP_MARGIN      = 10

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL    = $(FLOW_SCRIPTS)/engine_final_report.tcl
export POST_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/engine_leaf_report.tcl

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
export TYPICAL_LIB_FILES       = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/acl_slice_typical.lib
