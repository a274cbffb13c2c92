# ==========================================================================
# tile.mk: flow settings of the tile's release 1.1 ECO
# ==========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tile/config.mk

# The patched copy of the sources that make eco-sources writes
ECO_SOURCES ?= $(abspath $(WORK_HOME)/../eco)

export VERILOG_FILES := $(patsubst $(TILE_ROOT)/rtl/%,$(ECO_SOURCES)/rtl/%,$(VERILOG_FILES))

# The released layout that the ECO starts from
export RELEASED_RESULTS ?= $(abspath $(WORK_HOME)/../tile)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
