# ============================================================================
# sim.mk  Scan flush and four-state reset simulations
# ============================================================================

SIM_PYTHON         ?= python3
SIM_BUILD           = $(CURDIR)/build/sim
SIM_SLICE_RESULTS  ?= $(CURDIR)/build/flow/acl_slice/results/asap7/acl_slice/base
SIM_ENGINE_RESULTS ?= $(abspath $(ENGINE_FINAL))

.PHONY: scan-flush-slice scan-flush-engine scan-flush-negative reset-fourstate reset-fourstate-negative

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
# The newest netlist of a level is the last one its flow wrote, as Verilog or
# as a database, which the script writes out as Verilog.
netlists       = $(wildcard $(addprefix $(1)/,6_final.v 6_final.odb 5_route.odb 4_cts.odb 3_place.odb))
newest_netlist = $(if $(call netlists,$(1)),$(shell ls -t $(call netlists,$(1)) | head -n 1))

# Chains that the flow stitches at each level, with their clocks
scan_chains         = $(shell sed -n 's/^export  *SCAN_CHAINS  *= *//p' $(1))
SLICE_SCAN_CHAINS  := $(call scan_chains,flow/acl_slice/config.mk)
ENGINE_SCAN_CHAINS := $(call scan_chains,flow/acl_engine/config.mk)

NETLIST       ?=
SLICE_NETLIST ?= $(call newest_netlist,$(SIM_SLICE_RESULTS))

scan-flush-slice: NETLIST := $(or $(NETLIST),$(call newest_netlist,$(SIM_SLICE_RESULTS)))
scan-flush-slice:
	@test -n "$(NETLIST)" || { echo "no acl_slice netlist under $(SIM_SLICE_RESULTS)"; exit 1; }
	@test -n "$(SLICE_SCAN_CHAINS)" || { echo "no SCAN_CHAINS in flow/acl_slice/config.mk"; exit 1; }
	$(SIM_PYTHON) scripts/scan_flush.py --top acl_slice --netlist $(NETLIST) --out $(SIM_BUILD)/scan-slice \
	    --scan-chains "$(SLICE_SCAN_CHAINS)"

scan-flush-engine: NETLIST := $(or $(NETLIST),$(call newest_netlist,$(SIM_ENGINE_RESULTS)))
scan-flush-engine:
	@test -n "$(NETLIST)" || { echo "no acl_engine netlist under $(SIM_ENGINE_RESULTS)"; exit 1; }
	@test -n "$(SLICE_NETLIST)" || { echo "no acl_slice netlist under $(SIM_SLICE_RESULTS)"; exit 1; }
	@test -n "$(ENGINE_SCAN_CHAINS)" || { echo "no SCAN_CHAINS in flow/acl_engine/config.mk"; exit 1; }
	$(SIM_PYTHON) scripts/scan_flush.py --top acl_engine --netlist $(NETLIST) --block $(SLICE_NETLIST) \
	    --out $(SIM_BUILD)/scan-engine --scan-chains "$(ENGINE_SCAN_CHAINS)"

# Each planted fault must fail chain 0 in the simulation itself: an open SI
# breaks the chain, and a low SE makes one stage capture its data input.
scan-flush-negative: NETLIST := $(or $(NETLIST),$(call newest_netlist,$(SIM_SLICE_RESULTS)))
scan-flush-negative:
	@test -n "$(NETLIST)" || { echo "no acl_slice netlist under $(SIM_SLICE_RESULTS)"; exit 1; }
	@mkdir -p $(SIM_BUILD)
	@for fault in open enable; do \
	    log=$(SIM_BUILD)/scan-negative-$$fault.log; \
	    if $(SIM_PYTHON) scripts/scan_flush.py --top acl_slice --netlist $(NETLIST) --fault $$fault \
	        --out $(SIM_BUILD)/scan-negative-$$fault > $$log 2>&1; then \
	        echo "scan flush passed a slice with a planted $$fault fault (log $$log)"; exit 1; \
	    fi; \
	    if grep -q "could not run" $$log || ! grep -Eq "^ +0  clk .* FAIL, " $$log; then \
	        echo "scan flush did not fail chain 0 in simulation with a planted $$fault fault (log $$log)"; exit 1; \
	    fi; \
	    grep -E "^fault|^ +0  clk|^SCAN FLUSH" $$log; \
	done

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
reset-fourstate:
	$(SIM_PYTHON) tb/reset/reset_fourstate.py --top acl_engine --out $(SIM_BUILD)/reset-engine
	$(SIM_PYTHON) tb/reset/reset_fourstate.py --top acl_slice --out $(SIM_BUILD)/reset-slice

# One control register of each level loses its reset in a copy of the RTL,
# and the bench must see an unknown output.
RESET_FAULTS = acl_engine:acl_key_queue:key_count acl_slice:acl_slice_ctrl:lookup_busy

reset-fourstate-negative:
	@mkdir -p $(SIM_BUILD)
	@for fault in $(RESET_FAULTS); do \
	    top=$${fault%%:*}; register=$${fault#*:}; \
	    log=$(SIM_BUILD)/reset-negative-$$top.log; \
	    if $(SIM_PYTHON) tb/reset/reset_fourstate.py --top $$top --drop-reset $$register \
	        --out $(SIM_BUILD)/reset-negative-$$top > $$log 2>&1; then \
	        echo "four-state reset passed $$top without the reset of $$register (log $$log)"; exit 1; \
	    fi; \
	    if grep -q "could not run" $$log || ! grep -q "is X or Z" $$log; then \
	        echo "four-state reset did not see an unknown output of $$top without the reset of $$register (log $$log)"; \
	        exit 1; \
	    fi; \
	    grep -E "^fault|is X or Z|^RESET FOURSTATE" $$log; \
	done
