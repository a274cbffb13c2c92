# ==========================================================================
# fabric.mk: flow settings of the release 2.2 fabric
# ==========================================================================

# The release 2.1 flow on the mended sources
G22_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(dir $(lastword $(MAKEFILE_LIST)))../g21/fabric.mk

SIGNOFF_CONFIG = signoff/fabric_g22.toml
FLOW_EXTRA_FILES += $(G21_FLOW_DIR)/fabric.mk
FLOW_EXTRA_FILES += $(wildcard $(G22_FLOW_DIR)/*.tcl)

# ==========================================================================
# Last repairs
# ==========================================================================

# Detailed routing of the mended netlist ended its rounds with three shorts
# on M7 over the row-0 tiles, where the row-1 nets cross over the centre
# pins one free track apiece. Their nets are routed again on the routed
# database ahead of the last repairs.
export PRE_FINAL_REPORT_TCL = $(G22_FLOW_DIR)/final.tcl
