# ==========================================================================
# fabric.mk: flow settings of the release 2.1 fabric
# ==========================================================================

# The 1.1 GHz fabric's settings and tile, with the repeaters of the tiles'
# centre pins placed by the hooks here
G21_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(dir $(lastword $(MAKEFILE_LIST)))../g11/fabric.mk

SIGNOFF_CONFIG   = signoff/fabric_g21.toml
FLOW_EXTRA_FILES = $(G11_FLOW_DIR)/../fabric/config.mk $(G11_FLOW_DIR)/fabric.mk \
                   $(wildcard $(G11_FLOW_DIR)/*.tcl) $(wildcard $(G21_FLOW_DIR)/*.tcl)

# ==========================================================================
# Placement
# ==========================================================================

# Every net of a tile's centre pins gets a buffer under the pin: in the
# channel between the rows for a row-1 pin, with a second one at the top of
# the spine, and at the top of the spine for a row-0 input (row-0 outputs
# have theirs already). The nets between these buffers and the pins are
# kept from the repairs, so no repair cell stands in the channel
# (Aizpute-eFPGA specification, section 6.3).
# The buffers are SLVT: in RVT, the readback from the row-1 tiles, which
# now runs down a channel beside its tile for half of the pins, missed
# setup by 2.3 ps in run H3.
export G21_FLOW_DIR
export POST_GLOBAL_PLACE_TCL = $(G21_FLOW_DIR)/placed.tcl
export PIN_REPEATER          = BUFx4f_ASAP7_75t_SL

# The wires from the spine to the row-1 buffers cross row 0 over its centre
# pins, where 2.0's routed fabric passed 155 M7 wires a tile with no router
# marker and run H1, with all 270 of a tile's row-1 nets, left
# 253. Half of a tile's
# row-1 nets cross there, the other half by the channels beside the tile,
# the westmost quarter by the one to its west and the eastmost by the one
# to its east.
export ROW1_PASSING_SHARE    = 0.5

