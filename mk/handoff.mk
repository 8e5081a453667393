# ============================================================================
# handoff.mk  Hand-off views of both levels and their read-back
# ============================================================================

HANDOFF         ?= $(CURDIR)/build/handoff
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_NEGATIVE = $(HANDOFF)-negative
HANDOFF_LEVELS   = acl_slice acl_engine
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift

# The manifest and the parasitics' copy read both levels' runs from one
# folder. An engine run kept elsewhere, such as the ECO's, is linked there
# beside the slice's run.
HANDOFF_ENGINE_SIGNOFF = $(abspath $(ENGINE_SIGNOFF))
HANDOFF_RUNS           = $(if $(filter $(HANDOFF_SIGNOFF)/acl_engine,$(HANDOFF_ENGINE_SIGNOFF)),$(HANDOFF_SIGNOFF),$(HANDOFF)/signoff)
handoff_link_runs      = $(if $(filter $(HANDOFF)/signoff,$(HANDOFF_RUNS)),@mkdir -p $(HANDOFF_RUNS) \
                         && ln -sfn $(HANDOFF_SIGNOFF)/acl_slice $(HANDOFF_RUNS)/acl_slice \
                         && ln -sfn $(HANDOFF_ENGINE_SIGNOFF) $(HANDOFF_RUNS)/acl_engine)

.PHONY: handoff handoff-files handoff-views handoff-view-link handoff-manifest handoff-manifest-negative \
        handoff-readback handoff-readback-negative

# Sign-off's extraction corner of each view corner
handoff_extraction = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# One flow session on one core
# $(1) config, $(2) work folder
handoff_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=1 \
                  DESIGN_CONFIG=$(CURDIR)/$(1) WORK_HOME=$(2) run

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
handoff:
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-files && \
	$(MAKE) --no-print-directory -j 2 handoff-views && \
	$(MAKE) --no-print-directory handoff-manifest && \
	echo "hand-off written to $(HANDOFF) in $$(( $$(date +%s) - started )) s"

# ----------------------------------------------------------------------------
# Layouts, netlists, parasitics and constraints
# ----------------------------------------------------------------------------
# The engine's GDS is the flow's merged one, which holds the slices. The
# parasitics are sign-off's own extraction, on which its timing ran.
handoff-files:
	rm -rf $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS) manifest.tsv)
	@mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	$(handoff_link_runs)
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/acl_slice/acl_slice.gds
	cp $(ENGINE_FINAL)/6_final.gds $(HANDOFF)/acl_engine/acl_engine.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/acl_slice/acl_slice.v
	cp $(ENGINE_FINAL)/6_final.v $(HANDOFF)/acl_engine/acl_engine.v
	@for level in $(HANDOFF_LEVELS); do \
	    for corner in SS TT FF; do \
	        echo "cp $(HANDOFF_RUNS)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef"; \
	        cp $(HANDOFF_RUNS)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	    done; \
	    for mode in $(HANDOFF_MODES); do \
	        cp constraints/$${level}_$$mode.sdc $(HANDOFF)/$$level/ || exit 1; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Timing views and abstracts
# ----------------------------------------------------------------------------
# One session a corner, as for the flow's own slice views. The slice's are
# written by the flow's script in a work folder that links the routed slice,
# so the flow's results stay untouched. The engine's come from the hand-off's
# SPEF, and its typical session needs the slice's typical view.
HANDOFF_SLICE_RESULTS = $(HANDOFF_WORK)/acl_slice/results/asap7/acl_slice/base
HANDOFF_VIEW_SESSIONS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=handoff-view-$(level)-%))

handoff-views: $(HANDOFF_VIEW_SESSIONS)

handoff-view-link:
	@mkdir -p $(HANDOFF_SLICE_RESULTS) $(HANDOFF_WORK)/acl_engine
	ln -sf $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(HANDOFF_SLICE_RESULTS)/

# The flow's run target pipes through tee, so a session is judged by its
# log and by the files it wrote.
handoff-view-acl_slice-%: handoff-view-link
	@rm -f $(HANDOFF_SLICE_RESULTS)/acl_slice_$*.lib $(HANDOFF_SLICE_RESULTS)/acl_slice_$*.latency
	@started=$$(date +%s); \
	$(call handoff_session,$(SLICE_CONFIG),$(HANDOFF_WORK)/acl_slice) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl VIEW_SOURCE=6_final CORNERS=$* \
	    RUN_LOG_NAME_STEM=views_$* $(if $(filter typical,$*),VIEW_LEF=1) \
	    > $(HANDOFF_WORK)/acl_slice/views_$*.log 2>&1; \
	if grep -q '^\[ERROR' $(HANDOFF_WORK)/acl_slice/views_$*.log || [ ! -s $(HANDOFF_SLICE_RESULTS)/acl_slice_$*.lib ]; then \
	    echo "slice view $* failed, see $(HANDOFF_WORK)/acl_slice/views_$*.log"; exit 1; \
	fi; \
	echo "slice view $* in $$(( $$(date +%s) - started )) s, log $(HANDOFF_WORK)/acl_slice/views_$*.log"
	cp $(HANDOFF_SLICE_RESULTS)/acl_slice_$*.lib $(HANDOFF_SLICE_RESULTS)/acl_slice_$*.latency $(HANDOFF)/acl_slice/
	$(if $(filter typical,$*),cp $(HANDOFF_SLICE_RESULTS)/acl_slice.lef $(HANDOFF)/acl_slice/)

# A first session reads the constraints as sign-off does, with the clock
# ports' driver, and writes the reference registers that they pick; the view's
# session counts its port delays from those.
handoff_engine_session = $(call handoff_session,$(ENGINE_CONFIG),$(HANDOFF_WORK)/acl_engine) \
	    RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl CORNERS=$(1) \
	    HANDOFF_ODB=$(ENGINE_FINAL)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF)/acl_engine/acl_engine_$(call handoff_extraction,$(1)).spef \
	    HANDOFF_OUT=$(HANDOFF)/acl_engine SLICE_VIEWS=$(SLICE_RESULTS) \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(SLICE_RESULTS)/acl_slice_typical.lib'

handoff-view-acl_engine-%: handoff-view-link
	@rm -f $(HANDOFF)/acl_engine/acl_engine_$*.lib $(HANDOFF)/acl_engine/acl_engine_$*.latency \
	    $(HANDOFF_WORK)/acl_engine/reference_$*.txt
	@started=$$(date +%s); \
	$(call handoff_engine_session,$*) RUN_LOG_NAME_STEM=reference_$* \
	    HANDOFF_REFERENCE_OUT=$(HANDOFF_WORK)/acl_engine/reference_$*.txt \
	    > $(HANDOFF_WORK)/acl_engine/reference_$*.log 2>&1; \
	grep -q '^HANDOFF REFERENCE DONE' $(HANDOFF_WORK)/acl_engine/reference_$*.log || { \
	    grep 'HANDOFF VIEWS ERROR\|^\[ERROR\|^Error' $(HANDOFF_WORK)/acl_engine/reference_$*.log; \
	    echo "engine reference registers $* failed, see $(HANDOFF_WORK)/acl_engine/reference_$*.log"; exit 1; }; \
	$(call handoff_engine_session,$*) RUN_LOG_NAME_STEM=views_$* $(if $(filter typical,$*),VIEW_LEF=1) \
	    HANDOFF_REFERENCE=$(HANDOFF_WORK)/acl_engine/reference_$*.txt \
	    $(HANDOFF_VIEW_ARGS) > $(HANDOFF_WORK)/acl_engine/views_$*.log 2>&1; \
	grep -q '^HANDOFF VIEWS DONE' $(HANDOFF_WORK)/acl_engine/views_$*.log || { \
	    grep 'HANDOFF VIEWS ERROR\|^\[ERROR\|^Error' $(HANDOFF_WORK)/acl_engine/views_$*.log; \
	    echo "engine view $* failed, see $(HANDOFF_WORK)/acl_engine/views_$*.log"; exit 1; }; \
	echo "engine view $* in $$(( $$(date +%s) - started )) s, log $(HANDOFF_WORK)/acl_engine/views_$*.log"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --slice-results $(SLICE_RESULTS) \
                   --engine-results $(ENGINE_FINAL)

handoff-manifest:
	$(handoff_link_runs)
	$(HANDOFF_MANIFEST) --signoff $(HANDOFF_RUNS) --out $(HANDOFF)/manifest.tsv

# The manifest must refuse a sign-off report that judged another database,
# here the engine's report with every input's digest cleared.
handoff-manifest-negative:
	@mkdir -p $(HANDOFF_NEGATIVE)/signoff/acl_engine
	ln -sfn $(HANDOFF_SIGNOFF)/acl_slice $(HANDOFF_NEGATIVE)/signoff/acl_slice
	sed -E 's/"[0-9a-f]{64}"/"cleared"/g' $(HANDOFF_ENGINE_SIGNOFF)/report.json \
	    > $(HANDOFF_NEGATIVE)/signoff/acl_engine/report.json
	@if $(HANDOFF_MANIFEST) --signoff $(HANDOFF_NEGATIVE)/signoff --out $(HANDOFF_NEGATIVE)/manifest.tsv \
	        > $(HANDOFF_NEGATIVE)/manifest.log 2>&1; then \
	    echo "the manifest accepted a report of another database"; exit 1; \
	fi
	@grep -q "is not the database that" $(HANDOFF_NEGATIVE)/manifest.log \
	    && echo "manifest refuses: $$(cat $(HANDOFF_NEGATIVE)/manifest.log)" \
	    || { echo "the manifest failed without naming the database, see $(HANDOFF_NEGATIVE)/manifest.log"; exit 1; }

# ----------------------------------------------------------------------------
# Read-back of the engine's views
# ----------------------------------------------------------------------------
# A view stands alone in a wrapper under the engine's func constraints, and
# its port slacks are set against sign-off's at the same corner, at each of
# the three. rst_n and presetn carry path exceptions, which a view cannot
# hold, and the scan ports carry data in shift mode only, so their checks
# are listed and not judged.
HANDOFF_READBACK          = $(HANDOFF)/readback
HANDOFF_READBACK_CORNERS ?= slow typical fast
HANDOFF_TOLERANCE_PS     ?= 10

# $(1) view, $(2) latency file, $(3) sign-off corner, $(4) output folder
handoff_readback = HANDOFF_LIB=$(1) HANDOFF_LATENCY=$(2) HANDOFF_READBACK_OUT=$(4) \
    HANDOFF_SDC=$(HANDOFF)/acl_engine/acl_engine_func.sdc \
    HANDOFF_SIGNOFF_TSV=$(HANDOFF_ENGINE_SIGNOFF)/timing/func/$(3)/sta.tsv \
    HANDOFF_CELL_LIBS="$$(ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(3)_nldm_*.lib* 2>/dev/null)" \
    HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
    HANDOFF_EXCEPTED_PORTS="rst_n presetn" HANDOFF_LISTED_PORTS="scan_in scan_out" \
    sta -no_init -no_splash -exit scripts/handoff_readback.tcl > $(4).log 2>&1

handoff-readback:
	@mkdir -p $(HANDOFF_READBACK)
	@status=0; \
	for corner in $(HANDOFF_READBACK_CORNERS); do \
	    case $$corner in slow) extraction=SS ;; typical) extraction=TT ;; fast) extraction=FF ;; \
	        *) echo "no view corner $$corner"; exit 1 ;; esac; \
	    log=$(HANDOFF_READBACK)/$$corner.log; \
	    $(call handoff_readback,$(HANDOFF)/acl_engine/acl_engine_$$corner.lib,$(HANDOFF)/acl_engine/acl_engine_$$corner.latency,$${extraction},$(HANDOFF_READBACK)/$$corner) \
	        || status=1; \
	    sed -n '/^Read-back of/,$$p' $$log; \
	    if ! grep -q '^HANDOFF READBACK \(PASS\|FAIL\|ERROR\)' $$log; then \
	        tail -5 $$log; echo "read-back stopped without a verdict, see $$log"; status=1; \
	    fi; \
	    grep '^HANDOFF READBACK ERROR' $$log || true; \
	done; \
	exit $$status

# Each wrong view must fail with its own message: the fast view handed over
# as the slow one, and a slow view written with the driver on the clock
# ports left in, which its latency then holds.
handoff-readback-negative:
	@for file in acl_engine_fast.lib acl_engine_fast.latency acl_engine_SS.spef; do \
	    test -f $(HANDOFF)/acl_engine/$$file || { echo "no $(HANDOFF)/acl_engine/$$file; run make handoff first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_NEGATIVE)/acl_engine
	ln -sf $(HANDOFF)/acl_engine/acl_engine_SS.spef $(HANDOFF_NEGATIVE)/acl_engine/
	@$(MAKE) --no-print-directory handoff-view-acl_engine-slow HANDOFF=$(HANDOFF_NEGATIVE) HANDOFF_VIEW_ARGS=HANDOFF_CLOCK_DRIVER=1
	@set -e; \
	for case in \
	    "fast-as-slow|setup: .* ps through the view|$(HANDOFF)/acl_engine/acl_engine_fast.lib $(HANDOFF)/acl_engine/acl_engine_fast.latency" \
	    "clock-driver|the view holds a driver on clk|$(HANDOFF_NEGATIVE)/acl_engine/acl_engine_slow.lib $(HANDOFF_NEGATIVE)/acl_engine/acl_engine_slow.latency"; do \
	    name=$${case%%|*}; rest=$${case#*|}; message=$${rest%%|*}; files=$${rest#*|}; \
	    set -- $$files; \
	    if $(call handoff_readback,$$1,$$2,SS,$(HANDOFF_NEGATIVE)/$$name); then \
	        echo "read-back accepted the $$name view, see $(HANDOFF_NEGATIVE)/$$name.log"; exit 1; \
	    fi; \
	    if grep -q '^HANDOFF READBACK FAIL' $(HANDOFF_NEGATIVE)/$$name.log && grep -q "^miss: .*$$message" $(HANDOFF_NEGATIVE)/$$name.log; then \
	        echo "read-back rejects the $$name view: $$(grep -m1 "^miss: .*$$message" $(HANDOFF_NEGATIVE)/$$name.log)"; \
	    else \
	        echo "read-back failed the $$name view without '$$message', see $(HANDOFF_NEGATIVE)/$$name.log"; exit 1; \
	    fi; \
	done
