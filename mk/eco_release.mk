# ============================================================================
# eco_release.mk  Sign-off runs and checks of both releases
# ============================================================================

SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

ECO_SIGNOFF = build/signoff/acl_engine_eco1
ECO_ENGINE  = ENGINE_FINAL=$(ECO_RESULTS) ENGINE_SIGNOFF=$(ECO_SIGNOFF)

.PHONY: signoff-slice signoff-engine signoff-eco checks-eco

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# A run passes here only on SIGNOFF PASS as its last line, since OPEN and
# PARTIAL exit 0 as well. The runs build nothing: each judges what the flow
# targets left in build/flow.
# $(1) configuration
signoff_verdict = @signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
                  | awk '{ print } END { exit $$0 !~ /^SIGNOFF PASS/ }'

signoff-slice:
	$(call signoff_verdict,signoff/acl_slice.toml)

signoff-engine:
	$(call signoff_verdict,signoff/acl_engine.toml)

signoff-eco:
	$(call signoff_verdict,signoff/acl_engine_eco1.toml)

# ----------------------------------------------------------------------------
# Checks on the ECO'd engine
# ----------------------------------------------------------------------------
# Each check runs on the ECO's final results and sign-off run, and a failed
# one does not stop the others. The scan flush simulates the netlist that
# sign-off judged.
ECO_CHECKS       = checks-engine checks-negative scan-flush-engine ir-map-engine ir-hotspots-engine flat-timing \
                   reset-fourstate-eco1 reset-fourstate-eco1-negative \
                   handoff handoff-readback handoff-readback-negative
ECO_SCAN_NETLIST = NETLIST=$(ECO_SIGNOFF)/layout/final.v SLICE_NETLIST=build/signoff/acl_slice/layout/final.v

checks-eco:
	@failed=; \
	for check in $(ECO_CHECKS); do \
	    echo "checks-eco: $$check"; \
	    case $$check in scan-flush-engine) netlist="$(ECO_SCAN_NETLIST)" ;; *) netlist= ;; esac; \
	    $(MAKE) --no-print-directory $$check $(ECO_ENGINE) $$netlist || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-eco: failed:$$failed"; exit 1; fi; \
	echo "checks-eco: every check passed on $(ECO_RESULTS)"
