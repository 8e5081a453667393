# ============================================================================
# Makefile  Implementation targets of the Sunrose-ACL engine
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD  ?= openroad
BUILD     ?= $(CURDIR)/build/flow

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-check-negative slice-cts slice-route slice-final slice-views \
        engine-synth engine-floorplan engine-place engine-cts engine-route engine-final flow-ci ci signoff engine-bumps images slice-place-checks-negative

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# ORFS redoes a stage only when a file it names is newer. A stage is also
# cleared here when the content of its inputs changes: the RTL, constraints
# and hook scripts it reads, and the sections of the level's config.mk that
# set it. Later stages then follow by date.
section = awk -v want='$(2)' \
    '/^\# -+$$/ && p1 ~ /^\# [A-Z]/ && p2 ~ /^\# -+$$/ { on = (p1 ~ "^\# (" want ")$$") } \
     on { print } { p2 = p1; p1 = $$0 }' $(1)

# ORFS compares dates, and a fresh checkout dates every file now. The tracked
# files are therefore dated back to a fixed day before each flow call, so a
# stage is redone only when its content check above clears it.
settle = git ls-files -z 2>/dev/null | xargs -0 -r touch -h -c -d '2000-01-01 00:00:00 UTC'

# $(1) work folder, $(2) stage, $(3) input files, $(4) config, $(5) sections, $(6) flow command
define restage
	@$(settle)
	@mkdir -p $(1)
	@sum=$$( { cat $(3); $(call section,$(4),$(5)); } | md5sum | cut -c1-32 ); \
	if [ "$$sum" != "$$(cat $(1)/$(2).md5 2>/dev/null)" ]; then \
	    echo "$(2): inputs changed, stage cleared"; \
	    $(6) clean_$(2) > /dev/null; \
	    echo "$$sum" > $(1)/$(2).md5; \
	fi
endef

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
SLICE_CONFIG  = flow/acl_slice/config.mk
SLICE_WORK    = $(BUILD)/acl_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/acl_slice/base
SLICE         = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK)

# The engine reads the slice's views from the same build folder.
export SLICE_VIEWS = $(SLICE_RESULTS)

SLICE_SYNTH_INPUTS     = $(sort $(wildcard rtl/slice/*.v)) rtl/lib/acl_clock_gate.v rtl/lib/acl_config.vh \
                         constraints/acl_slice.sdc constraints/acl_slice_func.sdc
SLICE_FLOORPLAN_INPUTS = flow/scripts/scan_swap.tcl flow/scripts/slice_macros.tcl flow/scripts/slice_pdn.tcl
SLICE_PLACE_INPUTS     = flow/scripts/slice_pins.tcl flow/scripts/scan_stitch.tcl \
                         flow/scripts/place_checks.tcl flow/scripts/place_report.tcl \
                          flow/scripts/stage_cones.tcl flow/scripts/engine_spine.tcl

slice-synth:
	$(call restage,$(SLICE_WORK),synth,$(SLICE_SYNTH_INPUTS),$(SLICE_CONFIG),Design|Synthesis,$(SLICE))
	$(SLICE) synth

slice-floorplan: slice-synth
	$(call restage,$(SLICE_WORK),floorplan,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_CONFIG),Floorplan|Power grid,$(SLICE))
	$(SLICE) floorplan

slice-place: slice-floorplan
	$(call restage,$(SLICE_WORK),place,$(SLICE_PLACE_INPUTS),$(SLICE_CONFIG),Placement,$(SLICE))
	$(SLICE) place

slice-check: slice-place
	$(OPENROAD) -python -no_init -no_splash -exit flow/scripts/check_floorplan.py \
	    --odb $(SLICE_RESULTS)/3_place.odb --config $(SLICE_CONFIG) $(CHECK_ARGS)

SLICE_CTS_INPUTS       = flow/scripts/pre_cts.tcl flow/scripts/slice_pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/sram_clock_tap.tcl \
                         flow/scripts/scan_stitch.tcl flow/scripts/clock_sink_reach.tcl

slice-cts: slice-place
	$(call restage,$(SLICE_WORK),cts,$(SLICE_CTS_INPUTS),$(SLICE_CONFIG),Clock tree,$(SLICE))
	$(SLICE) cts

slice-route: slice-cts
	$(call restage,$(SLICE_WORK),route,flow/scripts/slice_pre_global_route.tcl,$(SLICE_CONFIG),Routing,$(SLICE))
	$(SLICE) route

# The flow's GDS rule hangs on a phony target and would merge again at every
# call. A new GDS would then differ from the one that the slice's sign-off
# judged, so it is merged only when the layout or a merged layout is newer.
# $(1) results folder, $(2) flow command, $(3) other GDS merged in
define final_gds
	@if [ ! -f $(1)/6_final.gds ] || [ -n "$$(find $(1)/6_final.def $(3) -newer $(1)/6_final.gds 2>/dev/null)" ]; then \
	    $(2) gds; \
	fi
endef

SLICE_LOGS = $(SLICE_WORK)/logs/asap7/acl_slice/base

slice-final: slice-route
	$(call restage,$(SLICE_WORK),finish,/dev/null,$(SLICE_CONFIG),Finish,$(SLICE))
	$(SLICE) $(SLICE_LOGS)/6_report.log $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.sdc
	$(call final_gds,$(SLICE_RESULTS),$(SLICE))

# One session a corner, so that each view keeps its own corner's delays, and
# without the clock port's driver, which would count into every arc.
SLICE_VIEW = $(SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl VIEW_SOURCE=6_final

# The views are written again only when the routed slice or the script
# changes, so that the engine's stages, which depend on them by date, stand.
slice-views: slice-final
	@sum=$$(cat $(SLICE_RESULTS)/6_final.odb flow/scripts/block_views.tcl | md5sum | cut -c1-32); \
	if [ "$$sum" != "$$(cat $(SLICE_WORK)/views.md5 2>/dev/null)" ] || [ ! -f $(SLICE_RESULTS)/acl_slice_typical.lib ]; then \
	    $(SLICE_VIEW) CORNERS=slow && $(SLICE_VIEW) CORNERS=fast && $(SLICE_VIEW) CORNERS=typical VIEW_LEF=1 \
	        && echo "$$sum" > $(SLICE_WORK)/views.md5; \
	fi

# ----------------------------------------------------------------------------
# Engine top
# ----------------------------------------------------------------------------
ENGINE_CONFIG  = flow/acl_engine/config.mk
ENGINE_WORK    = $(BUILD)/acl_engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/acl_engine/base
ENGINE         = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(ENGINE_CONFIG) WORK_HOME=$(ENGINE_WORK)

ENGINE_SYNTH_INPUTS     = $(sort $(wildcard rtl/engine/*.v rtl/lib/*.v rtl/lib/*.vh)) \
                          constraints/acl_engine.sdc constraints/acl_engine_func.sdc
ENGINE_FLOORPLAN_INPUTS = flow/scripts/scan_swap.tcl flow/scripts/engine_floorplan.tcl flow/scripts/engine_pdn.tcl \
                          flow/scripts/stage_cones.tcl
ENGINE_PLACE_INPUTS     = flow/scripts/engine_pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/region_members.tcl \
                          flow/scripts/engine_global_place.tcl flow/scripts/engine_pre_detail.tcl \
                          flow/scripts/place_checks.tcl flow/scripts/place_report.tcl \
                          flow/scripts/stage_cones.tcl flow/scripts/engine_spine.tcl

engine-synth: slice-views
	$(call restage,$(ENGINE_WORK),synth,$(ENGINE_SYNTH_INPUTS),$(ENGINE_CONFIG),Design|Synthesis,$(ENGINE))
	$(ENGINE) synth

engine-floorplan: engine-synth
	$(call restage,$(ENGINE_WORK),floorplan,$(ENGINE_FLOORPLAN_INPUTS),$(ENGINE_CONFIG),Floorplan|Power grid,$(ENGINE))
	$(ENGINE) floorplan

engine-place: engine-floorplan
	$(call restage,$(ENGINE_WORK),place,$(ENGINE_PLACE_INPUTS),$(ENGINE_CONFIG),Placement,$(ENGINE))
	$(ENGINE) place

ENGINE_CTS_INPUTS       = flow/scripts/pre_cts.tcl flow/scripts/engine_pre_cts.tcl flow/scripts/engine_clock_trunk.tcl \
                          flow/scripts/engine_clock_balance.tcl flow/scripts/post_cts.tcl \
                          flow/scripts/scan_stitch.tcl flow/scripts/clock_sink_reach.tcl flow/scripts/clock_leaf_arrivals.tcl \
                          flow/scripts/engine_spine.tcl

engine-cts: engine-place
	$(call restage,$(ENGINE_WORK),cts,$(ENGINE_CTS_INPUTS),$(ENGINE_CONFIG),Clock tree,$(ENGINE))
	$(ENGINE) cts

engine-route: engine-cts
	$(call restage,$(ENGINE_WORK),route,flow/scripts/engine_fastroute.tcl flow/scripts/engine_port_buffers.tcl flow/scripts/engine_pre_global_route.tcl,$(ENGINE_CONFIG),Routing,$(ENGINE))
	$(ENGINE) route

ENGINE_LOGS = $(ENGINE_WORK)/logs/asap7/acl_engine/base

# Timing ECO on the routed engine (flow/scripts/engine_route_eco.tcl). It
# writes 6_1_fill.odb, which the finish stage reads, and is redone when the
# routed database, its scripts or the Route ECO section of the configuration
# change, or when clearing the finish stage has removed its result.
ENGINE_ECO_INPUTS = flow/scripts/engine_route_eco.tcl flow/scripts/engine_eco_route.tcl flow/scripts/extract_spef.tcl

engine-final: engine-route
	$(call restage,$(ENGINE_WORK),finish,flow/scripts/engine_final_report.tcl flow/scripts/engine_leaf_report.tcl flow/scripts/clock_leaf_arrivals.tcl,$(ENGINE_CONFIG),Finish,$(ENGINE))
	@sum=$$( { cat $(ENGINE_RESULTS)/5_route.odb $(ENGINE_ECO_INPUTS); $(call section,$(ENGINE_CONFIG),Route ECO); } | md5sum | cut -c1-32 ); \
	if [ "$$sum" != "$$(cat $(ENGINE_WORK)/eco.md5 2>/dev/null)" ] || [ ! -f $(ENGINE_RESULTS)/6_1_fill.odb ]; then \
	    echo "route ECO: inputs changed, ECO run"; \
	    rm -f $(ENGINE_WORK)/eco.md5 $(ENGINE_RESULTS)/6_1_fill.odb $(ENGINE_RESULTS)/6_1_fill.sdc; \
	    $(ENGINE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/engine_route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
	        && test -f $(ENGINE_RESULTS)/6_1_fill.odb \
	        && mv $(ENGINE_RESULTS)/6_1_fill.odb $(ENGINE_RESULTS)/eco/round_1.odb \
	        && $(ENGINE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/engine_route_eco.tcl RUN_LOG_NAME_STEM=5_5_route_eco_2 \
	               ROUTE_ECO_ROUND=2 ROUTE_ECO_IN=eco/round_1.odb \
	        && test -f $(ENGINE_RESULTS)/6_1_fill.odb && echo "$$sum" > $(ENGINE_WORK)/eco.md5; \
	fi
	$(ENGINE) $(ENGINE_LOGS)/6_report.log $(ENGINE_RESULTS)/6_final.v $(ENGINE_RESULTS)/6_final.sdc
	@# The flow copies the routing stage's constraints as 6_final.sdc; the
	@# finish stage read the ECO's, which are the final ones.
	cp $(ENGINE_RESULTS)/6_1_fill.sdc $(ENGINE_RESULTS)/6_final.sdc
	$(call final_gds,$(ENGINE_RESULTS),$(ENGINE),$(SLICE_RESULTS)/6_final.gds)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
flow-ci: slice-check slice-check-negative

# The floorplan check must reject a wrong expectation: here, ports asked for
# on the top edge of a slice whose ports face the spine on the bottom edge.
slice-check-negative: slice-place
	@if $(MAKE) --no-print-directory slice-check CHECK_ARGS=--port-side=top > $(BUILD)/slice-check-negative.log 2>&1; then \
	    echo "check_floorplan.py accepted ports on the top edge"; exit 1; \
	fi
	grep -q astray $(BUILD)/slice-check-negative.log

# The placement checks must stop the flow on each kind of fault. The flow's
# run target pipes through tee, so the verdict is read from the log.
slice-place-checks-negative: slice-place
	@for case in "macro:is PLACED" "supply:is not on a POWER net" "clock:unclocked" "sdc:not found"; do \
	    fault=$${case%%:*}; symptom=$${case#*:}; \
	    log=$(BUILD)/place-checks-$$fault.log; \
	    $(SLICE) run RUN_SCRIPT=$(CURDIR)/tests/flow/place_checks_faults.tcl PLANTED_FAULT=$$fault \
	        PLANTED_LOG_DIR=$(BUILD)/planted RUN_LOG_NAME_STEM=planted_$$fault > $$log 2>&1; \
	    if grep -q "FLW-0931" $$log && grep "FLW-0930" $$log | grep -q "$$symptom"; then echo "place_checks.tcl stops on a planted $$fault fault"; \
	    else echo "place_checks.tcl missed a planted $$fault fault"; exit 1; fi; \
	done

ci:
	bash scripts/ci.sh

# The IR feed points under the bumps follow the engine's grid. The committed
# file must equal the one drawn from the routed engine.
engine-bumps:
	$(OPENROAD) -python -no_init -no_splash -exit scripts/bump_sources.py \
	    --odb $(ENGINE_FINAL)/6_final.odb --out $(BUILD)/acl_engine.bumps.toml
	cmp $(BUILD)/acl_engine.bumps.toml signoff/acl_engine.bumps.toml

# Both levels from a clean checkout to GDS, sign-off at each, and the
# project's own checks of what sign-off does not judge.
signoff:
	bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# Layout pictures of the routed levels for the run records
# ----------------------------------------------------------------------------
images:
	@mkdir -p runs/img
	LAYOUT_ODB=$(SLICE_RESULTS)/6_final.odb LAYOUT_PNG=runs/img/slice_route.png LAYOUT_WIDTH=1200 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/scripts/save_layout.tcl
	LAYOUT_ODB=$(ENGINE_FINAL)/6_final.odb LAYOUT_PNG=runs/img/engine_route.png LAYOUT_WIDTH=1400 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/scripts/save_layout.tcl
	LAYOUT_ODB=$(ENGINE_FINAL)/6_final.odb LAYOUT_PNG=runs/img/engine_route_small.png LAYOUT_WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/scripts/save_layout.tcl

# ----------------------------------------------------------------------------
# Simulation, coverage and layout checks
# ----------------------------------------------------------------------------
-include $(sort $(wildcard mk/*.mk))
