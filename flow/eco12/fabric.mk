# ==========================================================================
# fabric.mk: flow settings of the fabric's release 1.2 ECO
# ==========================================================================

# The fabric's settings, with the release 1.1 tile's views in place of the
# released tile's
export TILE_OWN_VIEWS ?= $(abspath $(WORK_HOME)/../tile_eco)/views

include $(dir $(lastword $(MAKEFILE_LIST)))../fabric/config.mk

# The copy of the sources that make eco12-sources writes
ECO12_SOURCES ?= $(abspath $(WORK_HOME)/../eco12)

export VERILOG_FILES := $(patsubst $(FABRIC_ROOT)/rtl/%,$(ECO12_SOURCES)/rtl/%,$(VERILOG_FILES))

# Functional constraints with the pointer crossings bounded at 300 ps
export SDC_FILE        := $(FABRIC_ROOT)/constraints/fabric_func_eco12.sdc
export FABRIC_FUNC_SDC := $(SDC_FILE)

# The release 1.1 layout, which the ECO changes
export RELEASED_RESULTS ?= $(abspath $(WORK_HOME)/../fabric_eco)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
