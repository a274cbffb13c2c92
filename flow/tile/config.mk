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

# The first placement used up the plan's 19% of growth alone (scan 11.8%,
# port buffers 2.3%, repair 3.6%, taps 1.1%), before the clock tree and hold
# repair, so the growth is 25% until a routed run corrects it.
export ROUTED_UTILIZATION    = 0.52
export FLOORPLAN_GROWTH      = 1.25
export FLOORPLAN_CORE_MARGIN = 0.54

# Segment pins keep clear of the corners, and M6 straps of the centre row.
export PIN_CORNER_KEEPOUT = 1.0
export CENTRE_ROW_KEEPOUT = 2.0

export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Straps as width, spacing within the pair and pitch, in um. The floorplan
# script reads them too, to keep pins off the straps.
export GRID_M5_STRAPS = 0.120 0.072 12.960
export GRID_M6_STRAPS = 0.160 0.096 12.960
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
