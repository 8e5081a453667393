# ============================================================================
# config.mk  Flow settings of ECO 1 on the acl_engine top
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../acl_engine/config.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The patched copy of the frozen RTL, laid by make eco-source.
export FLOW_VARIANT      = eco1
export ECO_SOURCE        = $(PROJECT_DIR)/build/eco1/src
export VERILOG_FILES     = $(sort $(wildcard $(ECO_SOURCE)/rtl/engine/*.v $(ECO_SOURCE)/rtl/lib/*.v))
export VERILOG_INCLUDE_DIRS = $(ECO_SOURCE)/rtl/lib

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------
# Registers whose next state the change alters, and the new ones, by their
# RTL names; their fan-in cones come from the resynthesized netlist.
export ECO_REGISTERS     = u_apb_regs/apb_pslverr u_apb_regs/apb_prdata[0] u_apb_regs/locked
export ECO_NEW_REGISTERS = u_apb_regs/locked
export ECO_CONE          = $(PROJECT_DIR)/build/eco1/cone.json
export ECO_WINDOW_UM     = 12
export ECO_SCAN_CHAIN    = 18
