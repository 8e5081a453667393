# ============================================================================
# eco_layout.mk  ECO 1 on release 1.1's routed engine
# ============================================================================

ECO_CONFIG  = flow/acl_engine_eco1/config.mk
ECO_RESULTS = $(ENGINE_WORK)/results/asap7/acl_engine/eco1
ECO_LOGS    = $(ENGINE_WORK)/logs/asap7/acl_engine/eco1
ENGINE_ECO  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(ECO_CONFIG) WORK_HOME=$(ENGINE_WORK) FLOW_VARIANT=$(ECO_NAME)
ECO_SCRIPTS = eco/lock_eco.tcl eco/lock_cone.py flow/scripts/engine_eco_route.tcl

.PHONY: eco-synth eco-cone eco-route eco-final

# ----------------------------------------------------------------------------
# Patched RTL, synthesized as the base was
# ----------------------------------------------------------------------------
eco-synth: eco-source slice-views
	$(call restage,$(ECO_BUILD),synth,$(ECO_SRC)/rtl/engine/*.v $(ECO_SRC)/rtl/lib/*,$(ECO_CONFIG),Design,$(ENGINE_ECO))
	$(ENGINE_ECO) synth

eco-cone: eco-synth
	$(OPENROAD) -python -no_init -no_splash -exit eco/lock_cone.py --odb $(ECO_RESULTS)/1_synth.odb \
	    --registers "$$(sed -n 's/^export  *ECO_REGISTERS  *= *//p' $(ECO_CONFIG))" --out $(ECO_BUILD)/cone.json

# ----------------------------------------------------------------------------
# Cones copied into the routed engine, placed and routed
# ----------------------------------------------------------------------------
# Redone when the start database, the cones, the scripts or the ECO's
# settings change.
eco-route: engine-final eco-cone
	@sum=$$( { cat $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.sdc $(ECO_BUILD)/cone.json $(ECO_SCRIPTS); \
	          $(call section,$(ECO_CONFIG),Functional ECO); } | md5sum | cut -c1-32 ); \
	if [ "$$sum" != "$$(cat $(ECO_BUILD)/route.md5 2>/dev/null)" ] || [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	    rm -f $(ECO_BUILD)/route.md5 $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.* $(ECO_LOGS)/6_report.log; \
	    mkdir -p $(ECO_RESULTS) \
	    && cp $(ENGINE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb \
	    && cp $(ENGINE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc \
	    && $(ENGINE_ECO) run RUN_SCRIPT=$(CURDIR)/eco/lock_eco.tcl RUN_LOG_NAME_STEM=5_6_lock_eco \
	    && test -f $(ECO_RESULTS)/6_1_fill.odb && echo "$$sum" > $(ECO_BUILD)/route.md5; \
	fi
	@test -f $(ECO_BUILD)/route.md5

# The flow's finish stage on the ECO's result: extraction, final reports and
# the merged GDS.
eco-final: eco-route
	@if [ ! -f $(ECO_LOGS)/6_report.log ] || [ $(ECO_RESULTS)/6_1_fill.odb -nt $(ECO_LOGS)/6_report.log ]; then \
	    $(ENGINE_ECO) do-6_report && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	fi
	@# The flow's gds target would rebuild the ECO variant's earlier stages,
	@# which it has not, so the merge runs by its do- target.
	@if [ ! -f $(ECO_RESULTS)/6_final.gds ] || [ -n "$$(find $(ECO_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.gds -newer $(ECO_RESULTS)/6_final.gds)" ]; then \
	    $(ENGINE_ECO) do-gds; \
	fi

# ----------------------------------------------------------------------------
# Layout pictures of the ECO'd engine
# ----------------------------------------------------------------------------
# The straps above M7 carry only supply and would hide the slices, the spine
# and the APB block.
ECO_PICTURE = LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_HIDE="M8 V8 M9 V7" QT_QPA_PLATFORM=offscreen \
              $(OPENROAD) -gui -no_splash -exit scripts/layout_picture.tcl

.PHONY: images-eco
images-eco:
	@mkdir -p runs/img
	LAYOUT_PNG=runs/img/engine_eco1.png LAYOUT_WIDTH=1400 $(ECO_PICTURE)
	LAYOUT_PNG=runs/img/engine_eco1_small.png LAYOUT_WIDTH=600 $(ECO_PICTURE)
