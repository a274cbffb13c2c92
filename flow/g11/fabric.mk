# ==========================================================================
# fabric.mk: flow settings of the 1.1 GHz fabric
# ==========================================================================

# The fabric's settings, with the 1.1 GHz tile's views
G11_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TILE_OWN_VIEWS ?= $(abspath $(WORK_HOME)/../tile_g11)/views

include $(dir $(lastword $(MAKEFILE_LIST)))../fabric/config.mk

# A new layout from synthesis, with the stages of the released fabric and the
# hooks here
FULL_LAYOUT      = 1
SIGNOFF_CONFIG   = signoff/fabric_g11.toml
FLOW_EXTRA_FILES = $(G11_FLOW_DIR)/../fabric/config.mk $(wildcard $(G11_FLOW_DIR)/*.tcl)

# ==========================================================================
# Design
# ==========================================================================

# The release 1.2 sources that make eco12-sources writes
G11_SOURCES ?= $(abspath $(WORK_HOME)/../eco12)

export VERILOG_FILES := $(patsubst $(FABRIC_ROOT)/rtl/%,$(G11_SOURCES)/rtl/%,$(VERILOG_FILES))

export SDC_FILE        := $(FABRIC_ROOT)/constraints/fabric_func_g11.sdc
export FABRIC_FUNC_SDC := $(SDC_FILE)
VIEWS_SDC_func         := $(SDC_FILE)

# ==========================================================================
# Threshold voltage and repair
# ==========================================================================

# Cells of data paths under 80 ps of setup slack go to SLVT once the trees
# stand and before repair, up to 20% of the cells: the spine's long nets to
# the tiles lost some 100 ps from the tree's repair to global routing in the
# first run at 0.908 ns. Repair swaps no threshold itself, and the finished
# fabric is not swapped either (Aizpute-eFPGA specification, section 4.2).
export FABRIC_FLOW_DIR
export G11_FLOW_DIR
export VT_SWAP_MARGIN     = 80
export VT_SWAP_STEPS      = 3
export VT_SWAP_CAP_PCT    = 20
export SKIP_VT_SWAP       = 1
export ROUTED_VT_SWAPS    = 0
export SETUP_SLACK_MARGIN = 30
export POST_CTS_TCL       = $(G11_FLOW_DIR)/fabric_cts.tcl
