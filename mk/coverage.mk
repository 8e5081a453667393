# ============================================================================
# coverage.mk  Code coverage of the RTL at both levels
# ============================================================================

COVERAGE_OUT  ?= build/cov
COVERAGE_JOBS ?= 2

.PHONY: coverage coverage-engine coverage-slice coverage-engine_eco1

coverage: coverage-engine coverage-slice

# The ECO's configuration reads the patched copy of the sources.
coverage-engine_eco1: eco-source

# A level passes only when its log shows coverage passed and ends in its own
# verdict line, since a run that stops early prints no verdict.
coverage-engine coverage-slice coverage-engine_eco1: coverage-%:
	@mkdir -p $(COVERAGE_OUT)
	@signoff run signoff/acl_$*.toml --only coverage -j $(COVERAGE_JOBS) --out $(COVERAGE_OUT)/$* \
	    > $(COVERAGE_OUT)/$*.log 2>&1; status=$$?; \
	cat $(COVERAGE_OUT)/$*.log; \
	[ $$status -eq 0 ] && grep -q '^PASS  coverage ' $(COVERAGE_OUT)/$*.log \
	    && tail -n 1 $(COVERAGE_OUT)/$*.log | grep -Eq '^SIGNOFF (PASS|PARTIAL) acl_$* '
