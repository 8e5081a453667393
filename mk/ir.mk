# ============================================================================
# ir.mk  IR hot spots of the power virus
# ============================================================================

IR_DIR     = $(CURDIR)/build/irspots
IR_PYTHON  = $(OPENROAD) -python -no_init -no_splash -exit
IR_SPOTS   = $(IR_PYTHON) scripts/ir_hotspots.py
IR_SUPPLY ?= 0.7

.PHONY: ir-hotspots-slice ir-hotspots-engine ir-hotspots-negative

# ----------------------------------------------------------------------------
# Hot spots of each level
# ----------------------------------------------------------------------------
# The database must be the one that the sign-off run judged. For a run on
# other results, give ODB, BUILD for both levels, or ENGINE_FINAL and
# ENGINE_SIGNOFF for the engine. IR_ARGS passes further options, such as
# --compare with the output of an earlier run.
ir-hotspots-slice: ODB ?= $(SLICE_RESULTS)/6_final.odb
ir-hotspots-slice: SIGNOFF_RUN ?= build/signoff/acl_slice
ir-hotspots-slice: IR_OUT ?= $(IR_DIR)/acl_slice
ir-hotspots-slice:
	$(IR_SPOTS) --odb $(ODB) --signoff $(SIGNOFF_RUN) --out $(IR_OUT) --supply $(IR_SUPPLY) $(IR_ARGS)

ir-hotspots-engine: ODB ?= $(ENGINE_FINAL)/6_final.odb
ir-hotspots-engine: SIGNOFF_RUN ?= $(ENGINE_SIGNOFF)
ir-hotspots-engine: IR_OUT ?= $(IR_DIR)/acl_engine
ir-hotspots-engine:
	$(IR_SPOTS) --odb $(ODB) --signoff $(SIGNOFF_RUN) --out $(IR_OUT) --supply $(IR_SUPPLY) $(IR_ARGS)

# ----------------------------------------------------------------------------
# Bad voltage files
# ----------------------------------------------------------------------------
# Each case is a copy of the slice's sign-off folder with one voltage file
# spoiled or taken away. The script must pass on the unspoiled copy and fail
# on the named net in every other case.
IR_NEGATIVE = $(IR_DIR)/negative

ir-hotspots-negative: ODB ?= $(SLICE_RESULTS)/6_final.odb
ir-hotspots-negative: SIGNOFF_RUN ?= build/signoff/acl_slice

# Spoils: a letter in the last voltage of line 1000, the last field of line
# 2000 dropped, a renamed column. The control copy is left as it is.
IR_KEEP   = s/^//
IR_VALUE  = 1000s/\(.*\),/\1,x/
IR_SHORT  = 2000s/\(.*\),.*/\1/
IR_HEADER = 1s/Voltage/Volts/

# $(1) case, $(2) sed script that spoils the VDD file, none to leave it out
define ir_case
	@rm -rf $(IR_NEGATIVE)/$(1)
	@mkdir -p $(IR_NEGATIVE)/$(1)/run/ir
	@cp -p $(SIGNOFF_RUN)/report.json $(IR_NEGATIVE)/$(1)/run/
	@cp -p $(SIGNOFF_RUN)/ir/VSS.voltage.csv $(IR_NEGATIVE)/$(1)/run/ir/
	$(if $(2),@sed -e '$(2)' $(SIGNOFF_RUN)/ir/VDD.voltage.csv > $(IR_NEGATIVE)/$(1)/run/ir/VDD.voltage.csv)
endef

# $(1) case, $(2) words of the expected failure
define ir_rejects
	@$(IR_SPOTS) --odb $(ODB) --signoff $(IR_NEGATIVE)/$(1)/run --out $(IR_NEGATIVE)/$(1)/out --supply $(IR_SUPPLY) \
	    > $(IR_NEGATIVE)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^VDD  .*$(2).*FAIL$$' $(IR_NEGATIVE)/$(1).log; then \
	    echo "rejected  $(1): $(2)"; \
	else \
	    echo "ACCEPTED  $(1): no FAIL on VDD with '$(2)', exit $$status (log: $(IR_NEGATIVE)/$(1).log)"; exit 1; \
	fi
endef

ir-hotspots-negative:
	@test -f $(ODB) -a -f $(SIGNOFF_RUN)/report.json -a -f $(SIGNOFF_RUN)/ir/VDD.voltage.csv \
	    -a -f $(SIGNOFF_RUN)/ir/VSS.voltage.csv \
	    || { echo "ir-hotspots-negative: needs $(ODB) and a sign-off run with voltage files in $(SIGNOFF_RUN)"; exit 1; }

# Control
	$(call ir_case,control,$(IR_KEEP))
	@$(IR_SPOTS) --odb $(ODB) --signoff $(IR_NEGATIVE)/control/run --out $(IR_NEGATIVE)/control/out --supply $(IR_SUPPLY) \
	    > $(IR_NEGATIVE)/control.log 2>&1 \
	    || { echo "ir_hotspots.py failed on the unspoiled copy, see $(IR_NEGATIVE)/control.log"; exit 1; }
	@echo "accepted  control"

# Spoiled and missing files
	$(call ir_case,value,$(IR_VALUE))
	$(call ir_rejects,value,not a number)
	$(call ir_case,short,$(IR_SHORT))
	$(call ir_rejects,short,expected 6)
	$(call ir_case,header,$(IR_HEADER))
	$(call ir_rejects,header,header lacks Voltage)
	$(call ir_case,missing,)
	$(call ir_rejects,missing,not found)
	@echo "ir-hotspots-negative: every bad voltage file rejected"
