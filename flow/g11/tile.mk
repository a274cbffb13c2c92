# ==========================================================================
# tile.mk: flow settings of the 1.1 GHz tile
# ==========================================================================

G11_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(dir $(lastword $(MAKEFILE_LIST)))../tile/config.mk

# A new layout from synthesis, with the stages of the released tile and the
# hooks here
FULL_LAYOUT      = 1
SIGNOFF_CONFIG   = signoff/tile_g11.toml
FLOW_EXTRA_FILES = $(G11_FLOW_DIR)/../tile/config.mk $(wildcard $(G11_FLOW_DIR)/*.tcl)

# ==========================================================================
# Design
# ==========================================================================

# The release 1.2 sources that make eco12-sources writes
G11_SOURCES ?= $(abspath $(WORK_HOME)/../eco12)

export VERILOG_FILES := $(patsubst $(TILE_ROOT)/rtl/%,$(G11_SOURCES)/rtl/%,$(VERILOG_FILES))

export SDC_FILE      := $(TILE_ROOT)/constraints/tile_func_g11.sdc
export TILE_FUNC_SDC := $(SDC_FILE)
VIEWS_SDC_func       := $(SDC_FILE)

# ==========================================================================
# Floorplan
# ==========================================================================

# The outline of releases 1.x, whose core the 1.0 rule gave from that
# synthesis (82.890 um), rather than the rule on this one
export FLOORPLAN_CORE_SIDE = 82.890

# ==========================================================================
# Threshold voltage
# ==========================================================================

# Combinational cells of data paths under 40 ps of setup slack at
# placement go to SLVT before the tree, up to 15% of the cells, and no
# register is swapped; repair after the tree then sizes and buffers but
# swaps no threshold (Aizpute-eFPGA specification, section 4.2).
export TILE_FLOW_DIR
export VT_SWAP_MARGIN    = 40
export VT_SWAP_STEPS     = 3
export VT_SWAP_CAP_PCT   = 15
export VT_SWAP_REGISTERS = 0
export SKIP_VT_SWAP      = 1
export PRE_CTS_TCL       = $(G11_FLOW_DIR)/tile_clock.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# The registers that drive the started segment outputs launch up to 29 ps
# after the mean arrival that the port budgets count from, which took the
# register-to-edge part of the hop 10 ps over its 200 ps in the first run
# at 0.908 ns. A tighter bound keeps the site branches together.
export CTS_SKEW_LIMIT = 15
