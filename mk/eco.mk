# ============================================================================
# eco.mk  ECO 1 of release 1.2 on release 1.1's engine
# ============================================================================

ECO_NAME    = eco1
ECO_BUILD   = $(CURDIR)/build/$(ECO_NAME)
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED  = rtl tb tests/cases model scripts designs

.PHONY: eco-source

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------
# The copy is laid again only when the frozen sources or a patch change, so
# that the stages that read it, which compare dates, stand otherwise. Each
# patch is applied inside the copy with the checkout out of git's sight, since
# git applies nothing beyond a link within a work tree. The copy is dated
# back, as the checkout is, so that the flow's synthesis of it is redone only
# when the content check of eco-synth clears it.
eco-source:
	@sum=$$( { git ls-files -z $(ECO_COPIED) | xargs -0 cat; cat $(ECO_PATCHES); } | md5sum | cut -c1-32 ); \
	if [ "$$sum" != "$$(cat $(ECO_BUILD)/source.md5 2>/dev/null)" ] || [ ! -d $(ECO_SRC) ]; then \
	    rm -rf $(ECO_SRC) $(ECO_BUILD)/source.md5 && mkdir -p $(ECO_SRC) \
	    && git ls-files -z $(ECO_COPIED) | xargs -0 cp --parents -t $(ECO_SRC) \
	    && for patch in $(ECO_PATCHES); do \
	        echo "eco-source: $$patch"; \
	        (cd $(ECO_SRC) && GIT_CEILING_DIRECTORIES=$(ECO_BUILD) git apply $(CURDIR)/$$patch) || exit 1; \
	    done \
	    && find $(ECO_SRC) -exec touch -h -d '2000-01-01 00:00:00 UTC' {} + \
	    && echo "$$sum" > $(ECO_BUILD)/source.md5; \
	else \
	    echo "eco-source: $(ECO_SRC) is up to date"; \
	fi

# ----------------------------------------------------------------------------
# Four-state reset of the patched engine
# ----------------------------------------------------------------------------
# The script of the copy finds the copy's RTL and design files beside it.
ECO_RESET       = $(ECO_SRC)/tb/reset/reset_fourstate.py
ECO_RESET_FAULT = acl_apb_regs:locked

.PHONY: reset-fourstate-eco1 reset-fourstate-eco1-negative

reset-fourstate-eco1: eco-source
	$(SIM_PYTHON) $(ECO_RESET) --top acl_engine --out $(ECO_BUILD)/reset-engine

# The lock flip-flop loses its reset in a copy, and the bench must see an
# unknown output.
reset-fourstate-eco1-negative: eco-source
	@mkdir -p $(ECO_BUILD)
	@log=$(ECO_BUILD)/reset-negative-engine.log; \
	if $(SIM_PYTHON) $(ECO_RESET) --top acl_engine --drop-reset $(ECO_RESET_FAULT) \
	    --out $(ECO_BUILD)/reset-negative-engine > $$log 2>&1; then \
	    echo "four-state reset passed the patched engine without the reset of $(ECO_RESET_FAULT) (log $$log)"; exit 1; \
	fi; \
	if grep -q "could not run" $$log || ! grep -q "is X or Z" $$log; then \
	    echo "four-state reset did not see an unknown output without the reset of $(ECO_RESET_FAULT) (log $$log)"; \
	    exit 1; \
	fi; \
	grep -E "^fault|is X or Z|^RESET FOURSTATE" $$log
