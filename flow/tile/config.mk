# ==========================================================================
# config.mk: flow settings of the tile
# ==========================================================================

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT     := $(abspath $(TILE_FLOW_DIR)/../..)

# ==========================================================================
# Design
# ==========================================================================

export DESIGN_NAME     = tile
export DESIGN_NICKNAME = tile
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(TILE_ROOT)/rtl/, \
                         aiz_pkg.sv                   \
                         bypass_cell.sv               \
                         clock_gate.sv                \
                         track_driver.sv              \
                         switch_box.sv                \
                         connection_box.sv            \
                         lut6_frac.sv                 \
                         cluster.sv                   \
                         config_chains.sv             \
                         site.sv                      \
                         tile.sv)

export SDC_FILE = $(TILE_ROOT)/constraints/tile_func.sdc

# The constraints leave scan_en free in the flow, so that the shift paths are
# placed and repaired too.
export SCAN_EN_FREE = 1

# ==========================================================================
# Synthesis
# ==========================================================================

# Every step times the slow corner (SS, 0.63 V, 100 C).
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# The platform's list, with DFFHQx4 and DFFLQx4 added because they have no
# scan twin. The platform sets the list after the design, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# The arc that the constraints disable on every bypass cell
export LOOP_BREAK_ARCS = AO22x1_ASAP7_75t_R:B1:Y

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v
export POST_SYNTH_TCL      = $(TILE_FLOW_DIR)/check_constraints.tcl

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline, grid offsets and pins from the floorplan script
-include $(WORK_HOME)/floorplan/outline.mk

# The first routed run, at a growth of 25%, ended at 50.9% with 3,592 um2 of
# cells and taps for 2,934 um2 out of synthesis. That growth of 22.4% (scan,
# port buffers, clock tree, setup and hold repair, taps) sets the outline.
export ROUTED_UTILIZATION    = 0.52
export FLOORPLAN_GROWTH      = 1.22
export FLOORPLAN_CORE_MARGIN = 0.54

# Segment pins keep clear of the corners, and M6 straps of the centre row.
export PIN_CORNER_KEEPOUT = 1.0
export CENTRE_ROW_KEEPOUT = 2.0

# The fabric's M7 signal wires to the centre row leave room for its M7
# straps only in gaps of the row. Gaps of 2.7 um about every 10 um let these
# straps feed the M6 straps along the row, so that no current runs far along
# the narrow M6 straps.
export CENTRE_ROW_GAP       = 2.7
export CENTRE_ROW_GAP_PITCH = 10.0

export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Straps as width, spacing within the pair and pitch, in um. The floorplan
# script reads them too, to keep pins off the straps. The M6 straps are the
# tile's supply pins, which the fabric's M7 reaches only beside the centre
# pin row, so they carry the tile's current sideways to it: at 0.16 um the
# fabric's drop analysis read 12.7 mV of its 17 mV along them.
export GRID_M5_STRAPS = 0.120 0.072  6.480
export GRID_M6_STRAPS = 0.416 0.096 12.960
export PDN_TCL        = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL   = $(TILE_FLOW_DIR)/check_design.tcl

# ==========================================================================
# Placement
# ==========================================================================

# A density a few points over the placed utilization spreads the cells
# evenly, which the wire-bound tile needs more than short wires.
export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW_DIR)/placed.tcl

# ==========================================================================
# Timing corners
# ==========================================================================

# Placement, the tree and every repair time both corners, each with its own
# libraries. The typical libraries serve the views alone.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ==========================================================================
# Clock tree
# ==========================================================================

# SLVT buffers keep the insertion delay well under the tile's 230 ps (160 ps
# against 230 ps in RVT) and with it the spread that OCV gives the budgets
# of the ports.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_SL \
                  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                             BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Skew that the tree may have, in ps: under the tile's 40 ps, which leaves
# some for routing
export CTS_SKEW_LIMIT = 30

# Repair waits until the port delays count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_FUNC_SDC          = $(TILE_ROOT)/constraints/tile_func.sdc
export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/clock.tcl
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/cts.tcl

# Hold is repaired to a few ps over zero at the fast corner.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0

# ==========================================================================
# Routing
# ==========================================================================

# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW_DIR)/centre_row.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/detail_route.tcl

# ==========================================================================
# Finishing
# ==========================================================================

export POST_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/final.tcl
