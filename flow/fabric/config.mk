# ==========================================================================
# config.mk: flow settings of the fabric
# ==========================================================================

FABRIC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FABRIC_ROOT     := $(abspath $(FABRIC_FLOW_DIR)/../..)

# ==========================================================================
# Design
# ==========================================================================

export DESIGN_NAME     = fabric
export DESIGN_NICKNAME = fabric
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(FABRIC_ROOT)/rtl/, \
                         aiz_pkg.sv           \
                         sync_cell.sv         \
                         gray_pointer.sv      \
                         crc32_step.sv        \
                         input_fifo.sv        \
                         output_fifo.sv       \
                         reset_control.sv     \
                         run_control.sv       \
                         stream_input.sv      \
                         stream_output.sv     \
                         edge_registers.sv    \
                         config_controller.sv \
                         fabric.sv)

export SDC_FILE = $(FABRIC_ROOT)/constraints/fabric_func.sdc

# The constraints leave scan_en free in the flow, so that the shift paths are
# placed and repaired too.
export SCAN_EN_FREE = 1

# ==========================================================================
# Tiles
# ==========================================================================

# The tile flow's own views once it has written them, else an abstract made
# here from its latest database, which serves synthesis and the floorplan
# until then. The layout stages after placement refuse the abstract.
TILE_BUILD = $(abspath $(WORK_HOME)/../tile)

export TILE_MASTER     = tile
export TILE_OWN_VIEWS ?= $(if $(wildcard $(TILE_BUILD)/views.done),$(TILE_BUILD)/views)
export TILE_VIEWS      = $(WORK_HOME)/tile_views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/tile_slow.lib
export ADDITIONAL_GDS  = $(TILE_VIEWS)/tile.gds
export TILE_NETLIST    = $(TILE_VIEWS)/tile.v

# ==========================================================================
# Synthesis
# ==========================================================================

# Synthesis times the slow corner (SS, 0.63 V, 100 C), and the layout both.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# The platform's list, and DFFHQx4 and DFFLQx4, which have no scan twin. The
# platform sets this list after the design, so it must be an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline from the floorplan script, and its plan for the hooks
-include $(WORK_HOME)/floorplan/floorplan.mk
export FABRIC_PLAN = $(WORK_HOME)/floorplan/floorplan.tcl
export BUMP_GRID   = $(WORK_HOME)/bumps/bump_grid.tcl

# Array and rings, in um. The ring holds the ties of the array's edge pins,
# and the halo keeps the rows off the tiles.
export CHANNEL_WIDTH       = 8.0
export CHANNEL_MAX_WIDTH   = 10.0
export RING_WIDTH          = 3.0
export MACRO_HALO          = 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export CORE_MARGIN         = 1.0
export TILE_EDGE_PIN_DEPTH = 1.0

# The spine is as tall as its cells need at this utilization, and no lower
# than the height that its wires need. With 20 um, global routing overflowed
# by 18,233 tracks, nearly all on the spine's horizontal layers (the FIFOs'
# word lines and the controller's buses run along it).
export SPINE_UTILIZATION = 0.40
export SPINE_MIN_HEIGHT  = 32.0

# Pins
export PIN_LAYER        = M5
export PIN_EDGE_KEEPOUT = 1.0
export MIDDLE_PIN_PITCH = 0.5

export FOOTPRINT_TCL       = $(FABRIC_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FABRIC_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FABRIC_FLOW_DIR)/macros.tcl
export POST_TAPCELL_TCL    = $(FABRIC_FLOW_DIR)/ties.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid straps (width, spacing of the pair, pitch); M7 keeps clear of
# the tiles' centre pin row and their edges by these margins. At 0.5 um
# from the row's pins, the two gaps nearest the tile's centre (2.62 um, the
# pins' own wires included) took no strap pair, so the tiles' M6 straps
# carried their current up to 26 um sideways: sign-off's drop analysis,
# which feeds a tile at its centre, read 2.4% on VDD and 2.9% on VSS.
export GRID_M5_STRAPS       = 0.120 0.072 5.400
export GRID_M6_STRAPS       = 0.416 0.096 5.400
export GRID_M7_STRAPS       = 0.544 0.576 4.320
export GRID_M7_BAND_KEEPOUT = 0.45
export GRID_M7_EDGE_KEEPOUT = 0.5
export PDN_TCL              = $(FABRIC_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FABRIC_FLOW_DIR)/bumps.tcl

# ==========================================================================
# Placement
# ==========================================================================

# The spine's fence closes its rows to the buffers that timing-driven
# placement would add, so placement goes by wire length, and the ports are
# buffered in the fence's hook. A density near the spine's utilization
# spreads the bit slices under their own ports. At 0.55 they crowded into
# the middle, where 1,285 nets crossed a cut across the spine and global
# routing overflowed; at 0.32 the most was some 1,000.
export PLACE_DENSITY          = 0.32
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(FABRIC_FLOW_DIR)/spine.tcl
export POST_GLOBAL_PLACE_TCL  = $(FABRIC_FLOW_DIR)/placed.tcl

# ==========================================================================
# Timing corners
# ==========================================================================

# Placement, the trees and every repair time both corners, each with the
# tile's view of that corner. The typical libraries serve the views alone.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/tile_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/tile_typical.lib

# ==========================================================================
# Clock trees
# ==========================================================================

# fabric_clk reaches the tiles through a trunk of placed buffers, and the
# tree builder makes only the trees of the spine's registers.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_SL \
                  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                             BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export CTS_SKEW_LIMIT = 30

export PRE_CTS_TCL  = $(FABRIC_FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FABRIC_FLOW_DIR)/cts.tcl

# Repair waits until the port delays count from the built trees.
export SKIP_CTS_REPAIR_TIMING = 1
export FABRIC_FUNC_SDC        = $(FABRIC_ROOT)/constraints/fabric_func.sdc

export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0

# ==========================================================================
# Routing
# ==========================================================================

# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed routing came down to some ten faults at the row-0 pins within
# seven iterations and stayed there for forty minutes more.
export DETAILED_ROUTE_END_ITERATION = 12

export PRE_GLOBAL_ROUTE_TCL  = $(FABRIC_FLOW_DIR)/layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FABRIC_FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FABRIC_FLOW_DIR)/pin_tracks.tcl
export POST_DETAIL_ROUTE_TCL = $(FABRIC_FLOW_DIR)/detail_route.tcl

# ==========================================================================
# Finishing
# ==========================================================================

export PRE_FINAL_REPORT_TCL  = $(FABRIC_FLOW_DIR)/extraction.tcl
export POST_FINAL_REPORT_TCL = $(FABRIC_FLOW_DIR)/final.tcl
