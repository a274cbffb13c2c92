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

# Combinational cells of data paths under 60 ps of setup slack go to SLVT
# once the trees stand, after the setup repair and before hold repair, up to
# 18% of the cells. Registers are left out, since every spine register is a
# link of a scan chain, a short hold path: with them swapped, hold repair
# added 3,328 cells (6.8% of the area) in the fifth run at 0.908 ns. Repair
# swaps no threshold itself, the repairs after global routing buffer with
# SLVT cells, and the finished fabric is not swapped (Aizpute-eFPGA
# specification, section 4.2).
export FABRIC_FLOW_DIR
export G11_FLOW_DIR
export VT_SWAP_MARGIN       = 60
export VT_SWAP_STEPS        = 3
export VT_SWAP_CAP_PCT      = 18
export VT_SWAP_REGISTERS    = 0
export SKIP_VT_SWAP         = 1
export ROUTED_VT_SWAPS      = 0
export SETUP_SLACK_MARGIN   = 30
export POST_CTS_TCL         = $(G11_FLOW_DIR)/fabric_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(G11_FLOW_DIR)/fabric_global_route.tcl

# ==========================================================================
# Last repairs
# ==========================================================================

# On the routed fabric: drivers of pins over 95% of the slew limit sized
# up or buffered, delay buffers of about 10 ps at FF ahead of the
# fabric_clk scan outputs until each has 85 ps of hold (the flat mean
# clock arrival came 73 ps later at FF than the fabric's), the stream
# outputs repaired to settle within 385 ps of the noc_clk edge at SS (the
# bench samples them at 400 ps), and cells with a negative arc delay at FF
# sized up.
export ECO_SLEW_SHARE          = 0.95
export ECO_PORT_HOLD           = 85
export ECO_SLEW_BUFFER         = BUFx6f_ASAP7_75t_R
export ECO_HOLD_BUFFER_PS      = 10
export ECO_ROUTE_END_ITERATION = $(DETAILED_ROUTE_END_ITERATION)
export ECO_FILL_CELLS          = $(FILL_CELLS)
export ECO_OUTPUT_SETTLE       = 385
export PRE_FINAL_REPORT_TCL    = $(G11_FLOW_DIR)/fabric_eco.tcl
