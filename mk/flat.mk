# ============================================================================
# flat.mk  Flat timing across the engine and its slices
# ============================================================================

FLAT_WORK     = $(CURDIR)/build/flat
FLAT_SIGNOFF ?= $(CURDIR)/build/signoff
FLAT_SESSIONS = SS-func SS-shift FF-func FF-shift
FLAT_SCRIPT   = scripts/flat_timing.sh

.PHONY: flat-timing flat-timing-report flat-timing-placed flat-timing-negative flat-sessions

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One session holds one corner and one mode, and two run side by side. The
# defaults are sign-off's layouts and parasitics of both levels, the engine's
# from its run in ENGINE_SIGNOFF.
FLAT_RUN             ?= signoff
FLAT_ENGINE_SIGNOFF   = $(abspath $(ENGINE_SIGNOFF))
FLAT_ENGINE          ?= $(FLAT_ENGINE_SIGNOFF)/layout/final.v
FLAT_SLICE           ?= $(FLAT_SIGNOFF)/acl_slice/layout/final.v
FLAT_ARGS            ?=
flat_corner           = $(firstword $(subst -, ,$(1)))
flat_mode             = $(lastword $(subst -, ,$(1)))
flat_spef             = --engine-spef $(FLAT_ENGINE_SIGNOFF)/parasitics/$(1).spef \
                        --slice-spef $(FLAT_SIGNOFF)/acl_slice/parasitics/$(1).spef
FLAT_PARASITICS      ?= $(call flat_spef,$(call flat_corner,$*))

flat-session-%:
	@$(FLAT_SCRIPT) --engine $(FLAT_ENGINE) --slice $(FLAT_SLICE) \
	    --corner $(call flat_corner,$*) --mode $(call flat_mode,$*) \
	    $(FLAT_PARASITICS) $(FLAT_ARGS) --out $(FLAT_WORK)/$(FLAT_RUN)/$*

flat-sessions:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 $(FLAT_SESSIONS:%=flat-session-%) || status=1; \
	echo; echo "Flat timing sessions of $(FLAT_WORK)/$(FLAT_RUN)"; \
	for session in $(FLAT_SESSIONS); do \
	    verdict=$$(grep -h '^FLAT TIMING' $(FLAT_WORK)/$(FLAT_RUN)/$$session/flat_timing.log 2>/dev/null | tail -1); \
	    printf '  %-10s %s\n' $$session "$${verdict:-no verdict}"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off layouts
# ----------------------------------------------------------------------------
flat-timing:
	@$(MAKE) --no-print-directory flat-sessions

# The same sessions while a layout is still dirty, printed without a verdict.
flat-timing-report:
	@$(MAKE) --no-print-directory flat-sessions FLAT_RUN=report FLAT_ARGS=--report-only

# ----------------------------------------------------------------------------
# Placed layouts
# ----------------------------------------------------------------------------
# The flow's placed engine and the slice with its tree, timed without
# parasitics. The databases are copied first, since the flow rewrites them.
FLAT_PLACED        = $(FLAT_WORK)/placed/input
FLAT_PLACED_ENGINE ?= $(ENGINE_RESULTS)/3_place.odb
FLAT_PLACED_SLICE  ?= $(SLICE_RESULTS)/4_cts.odb

flat-timing-placed:
	@mkdir -p $(FLAT_PLACED)
	cp $(FLAT_PLACED_ENGINE) $(FLAT_PLACED)/acl_engine.odb
	cp $(FLAT_PLACED_SLICE) $(FLAT_PLACED)/acl_slice.odb
	$(FLAT_SCRIPT) --engine $(FLAT_PLACED)/acl_engine.odb --slice $(FLAT_PLACED)/acl_slice.odb \
	    --no-spef --export-only --out $(FLAT_PLACED)
	@$(MAKE) --no-print-directory flat-sessions FLAT_RUN=placed \
	    FLAT_ENGINE=$(FLAT_PLACED)/netlist/acl_engine.v FLAT_SLICE=$(FLAT_PLACED)/netlist/acl_slice.v \
	    FLAT_PARASITICS=--no-spef FLAT_ARGS=--report-only

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------
# Each case must stop the session with its own message. The inputs derive
# from the placed layouts and their estimated parasitics.
FLAT_NEGATIVE = $(FLAT_WORK)/negative

flat-timing-negative:
	@mkdir -p $(FLAT_NEGATIVE)/input
	cp $(FLAT_PLACED_ENGINE) $(FLAT_NEGATIVE)/input/acl_engine.odb
	cp $(FLAT_PLACED_SLICE) $(FLAT_NEGATIVE)/input/acl_slice.odb
	$(FLAT_SCRIPT) --engine $(FLAT_NEGATIVE)/input/acl_engine.odb --slice $(FLAT_NEGATIVE)/input/acl_slice.odb \
	    --estimate-spef --export-only --out $(FLAT_NEGATIVE)/input
	@cd $(FLAT_NEGATIVE)/input/netlist && \
	awk '/^ acl_slice u_slice5 /{ skip = 1 } !skip { print } skip && /\);$$/ { skip = 0 }' acl_engine.v > no_slice5.v && \
	awk '/^\*D_NET/ && ++nets > 2000 { exit } { print }' acl_slice.spef > sparse_slice.spef
	@set -e; cd $(FLAT_NEGATIVE)/input/netlist; \
	engine="--engine acl_engine.v"; slice="--slice acl_slice.v"; \
	spefs="--engine-spef acl_engine.spef --slice-spef acl_slice.spef"; \
	for case in \
	    "missing-slice|holds 7 instances of acl_slice|--engine no_slice5.v $$slice $$spefs --report-only" \
	    "slice-netlist|no netlist of acl_slice|$$engine --slice acl_engine.v $$spefs" \
	    "swapped-spef|is the SPEF of acl_engine, not of acl_slice|$$engine $$slice --engine-spef acl_engine.spef --slice-spef acl_engine.spef" \
	    "missing-spef|missing file|$$engine $$slice --engine-spef acl_engine.spef --slice-spef absent.spef" \
	    "sparse-spef|miss: unannotated loaded nets|$$engine $$slice --engine-spef acl_engine.spef --slice-spef sparse_slice.spef"; do \
	    name=$${case%%|*}; rest=$${case#*|}; message=$${rest%%|*}; args=$${rest#*|}; \
	    log=$(FLAT_NEGATIVE)/$$name.log; \
	    if $(CURDIR)/$(FLAT_SCRIPT) $$args --corner SS --mode func --out $(FLAT_NEGATIVE)/$$name > $$log 2>&1; then \
	        echo "flat timing accepted the $$name case, see $$log"; exit 1; \
	    fi; \
	    if grep -q -- "$$message" $$log; then echo "flat timing stops on the $$name case: $$message"; \
	    else echo "flat timing failed the $$name case without '$$message', see $$log"; exit 1; fi; \
	done
