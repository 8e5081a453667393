# ============================================================================
# checks.mk  Layout checks, their planted faults and IR maps
# ============================================================================

CHECKS_DIR    = $(CURDIR)/build/checks
CHECKS_PYTHON = $(OPENROAD) -python -no_init -no_splash -exit

# The engine that the project's checks read, as the folder of its 6_final
# files and its sign-off run. Both name release 1.1's engine unless given,
# for example as the ECO's folders.
ENGINE_FINAL   ?= $(ENGINE_RESULTS)
ENGINE_SIGNOFF ?= build/signoff/acl_engine

# The newest of a level's stage databases, by date.
checks_stage_odbs = $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))
checks_newest_odb = $(if $(call checks_stage_odbs,$(1)),$(firstword $(shell ls -t $(call checks_stage_odbs,$(1)))))

CHECKS_SLICE_ODB  = $(call checks_newest_odb,$(SLICE_RESULTS))
CHECKS_ENGINE_ODB = $(call checks_newest_odb,$(ENGINE_FINAL))

.PHONY: checks-slice checks-engine checks-negative ir-map-slice ir-map-engine

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
STAGE ?= auto

checks-slice: ODB ?= $(CHECKS_SLICE_ODB)
checks-slice:
	@test -n "$(ODB)" || { echo "checks-slice: no slice database under $(SLICE_RESULTS)"; exit 1; }
	$(CHECKS_PYTHON) flow/scripts/check_floorplan.py --odb $(ODB) --config $(SLICE_CONFIG) --stage $(STAGE)

checks-engine: ODB ?= $(CHECKS_ENGINE_ODB)
checks-engine:
	@test -n "$(ODB)" || { echo "checks-engine: no engine database under $(ENGINE_FINAL)"; exit 1; }
	$(CHECKS_PYTHON) scripts/check_engine_floorplan.py --odb $(ODB) --config $(ENGINE_CONFIG)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault is planted in a copy of a level's newest database, and the check
# must then fail on the named item, which passes on the copy itself. The
# copies are taken first, since the flow may rewrite its results meanwhile.
CHECKS_NEGATIVE = $(CHECKS_DIR)/negative
CHECKS_SLICE    = $(CHECKS_PYTHON) flow/scripts/check_floorplan.py --config $(SLICE_CONFIG)
CHECKS_ENGINE   = $(CHECKS_PYTHON) scripts/check_engine_floorplan.py --config $(ENGINE_CONFIG)
CHECKS_PLANT    = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CHECKS_PYTHON) tests/flow/plant_layout_fault.py
CHECKS_IR_MAP   = python3 scripts/ir_map.py --out $(CHECKS_NEGATIVE)/ir --supply 0.7

# $(1) case, $(2) check command, $(3) item that must fail
define checks_rejects
	@$(2) > $(CHECKS_NEGATIVE)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^$(3)  .*FAIL$$' $(CHECKS_NEGATIVE)/$(1).log; then \
	    echo "rejected  $(1): $(3)"; \
	else \
	    echo "ACCEPTED  $(1): no FAIL on '$(3)', exit $$status (log: $(CHECKS_NEGATIVE)/$(1).log)"; exit 1; \
	fi
endef

# $(1) level, $(2) fault, $(3) check command, $(4) item, $(5) further options
define checks_planted
	@grep -q '^$(4)  .*\(PASS\|REPORT\)$$' $(CHECKS_NEGATIVE)/$(1)-base.log \
	    || { echo "control: '$(4)' fails on the $(1) base itself, see $(CHECKS_NEGATIVE)/$(1)-base.log"; exit 1; }
	@$(CHECKS_PLANT) --odb $(CHECKS_NEGATIVE)/$(1)-base.odb --out $(CHECKS_NEGATIVE)/$(1)-$(2).odb --fault $(2) \
	    > $(CHECKS_NEGATIVE)/$(1)-$(2).plant.log 2>&1 || { echo "$(2) not planted, see $(CHECKS_NEGATIVE)/$(1)-$(2).plant.log"; exit 1; }
	$(call checks_rejects,$(1)-$(2),$(3) --odb $(CHECKS_NEGATIVE)/$(1)-$(2).odb $(5),$(4))
endef

checks-negative:
	@mkdir -p $(CHECKS_NEGATIVE)
	@test -n "$(CHECKS_SLICE_ODB)" -a -n "$(CHECKS_ENGINE_ODB)" || { echo "checks-negative: a level has no database yet"; exit 1; }
	@echo "bases: $(CHECKS_SLICE_ODB) $(CHECKS_ENGINE_ODB)"
	@cp $(CHECKS_SLICE_ODB) $(CHECKS_NEGATIVE)/slice-base.odb
	@cp $(CHECKS_ENGINE_ODB) $(CHECKS_NEGATIVE)/engine-base.odb
	@$(CHECKS_SLICE) --odb $(CHECKS_NEGATIVE)/slice-base.odb > $(CHECKS_NEGATIVE)/slice-base.log 2>&1; true
	@$(CHECKS_ENGINE) --odb $(CHECKS_NEGATIVE)/engine-base.odb > $(CHECKS_NEGATIVE)/engine-base.log 2>&1; true

# Slice
	$(call checks_planted,slice,utilization,$(CHECKS_SLICE),utilization,--stage route)
	$(call checks_planted,slice,outline,$(CHECKS_SLICE),outline aspect)
	$(call checks_planted,slice,slice-port,$(CHECKS_SLICE),ports on the bottom edge between the columns)
	$(call checks_planted,slice,sram-orientation,$(CHECKS_SLICE),u_ram_a1 orientation)
	$(call checks_planted,slice,slvt,$(CHECKS_SLICE),SLVT share)
	$(call checks_rejects,slice-missing,$(CHECKS_SLICE) --odb $(CHECKS_NEGATIVE)/missing.odb,inputs read)

# Engine
	$(call checks_planted,engine,engine-outline,$(CHECKS_ENGINE),outline)
	$(call checks_planted,engine,key-port,$(CHECKS_ENGINE),key stream ports)
	$(call checks_planted,engine,apb-port,$(CHECKS_ENGINE),APB ports)
	$(call checks_planted,engine,keepout-cell,$(CHECKS_ENGINE),keep-out free of instances)
	$(call checks_planted,engine,keepout-strap,$(CHECKS_ENGINE),keep-out free of supply shapes to M7)
	$(call checks_planted,engine,keepout-wire,$(CHECKS_ENGINE),keep-out free of signal wires to M7)
	$(call checks_planted,engine,channel,$(CHECKS_ENGINE),channel u_slice4 to u_slice6)
	$(call checks_planted,engine,slice-orientation,$(CHECKS_ENGINE),u_slice2 orientation)
	$(call checks_planted,engine,slvt,$(CHECKS_ENGINE),SLVT share)
	$(call checks_rejects,engine-missing,$(CHECKS_ENGINE) --odb $(CHECKS_NEGATIVE)/missing.odb,inputs read)
	$(call checks_rejects,engine-given-slice,$(CHECKS_ENGINE) --odb $(CHECKS_NEGATIVE)/slice-base.odb,eight slices)

# IR maps
	@$(CHECKS_IR_MAP) tests/flow/ir_small.voltage.csv > $(CHECKS_NEGATIVE)/ir-small.log 2>&1 \
	    || { echo "ir_map.py refused a valid file, see $(CHECKS_NEGATIVE)/ir-small.log"; exit 1; }
	$(call checks_rejects,ir-missing,$(CHECKS_IR_MAP) $(CHECKS_NEGATIVE)/missing.voltage.csv,missing)
	$(call checks_rejects,ir-header,$(CHECKS_IR_MAP) tests/flow/ir_header.voltage.csv,ir_header)
	$(call checks_rejects,ir-value,$(CHECKS_IR_MAP) tests/flow/ir_value.voltage.csv,ir_value)
	$(call checks_rejects,ir-short,$(CHECKS_IR_MAP) tests/flow/ir_short.voltage.csv,ir_short)
	$(call checks_rejects,ir-empty,$(CHECKS_IR_MAP) tests/flow/ir_empty.voltage.csv,ir_empty)
	@echo "checks-negative: every planted fault rejected"

# ----------------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------------
# Sign-off solves the grid at the typical corner unless its [power] table
# names another, and ASAP7's typical supply is 0.7 V.
IR_SUPPLY ?= 0.7

# Without voltage files the VDD file is still named, so that the map fails as
# missing rather than drawing nothing.

ir-map-slice: IR ?= build/signoff/acl_slice/ir
ir-map-slice:
	python3 scripts/ir_map.py $(wildcard $(IR)/*.voltage.csv) $(if $(wildcard $(IR)/*.voltage.csv),,$(IR)/VDD.voltage.csv) \
	    --out $(CHECKS_DIR)/ir/acl_slice --supply $(IR_SUPPLY)

ir-map-engine: IR ?= $(ENGINE_SIGNOFF)/ir
ir-map-engine:
	python3 scripts/ir_map.py $(wildcard $(IR)/*.voltage.csv) $(if $(wildcard $(IR)/*.voltage.csv),,$(IR)/VDD.voltage.csv) \
	    --out $(CHECKS_DIR)/ir/acl_engine --supply $(IR_SUPPLY)
