# ==========================================================================
# fabric.mk: release 2.1 fabric with the trial that broke 2.0
# ==========================================================================

# The 2.1 flow with seven more slew drivers swapped to SLVT after global
# routing, the change that turned the 2.0 fabric's detailed routing from no
# marker into 249. Laid out through detailed routing as a probe of the
# channel's margin, never released.
G21_PROBE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(dir $(lastword $(MAKEFILE_LIST)))../g21/fabric.mk

FLOW_EXTRA_FILES += $(wildcard $(G21_PROBE_DIR)/*.tcl)

export G21_PROBE_DIR
export PRE_GLOBAL_ROUTE_TCL = $(G21_PROBE_DIR)/global_route.tcl
export PROBE_SLEW_SWAPS     = 7
