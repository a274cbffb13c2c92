# ==========================================================================
# fabric.mk: flow settings of the fabric's release 1.1 ECO
# ==========================================================================

# The fabric's settings, with the ECO tile's views in place of the released
# tile's
export TILE_OWN_VIEWS ?= $(abspath $(WORK_HOME)/../tile_eco)/views

include $(dir $(lastword $(MAKEFILE_LIST)))../fabric/config.mk

# The released layout, which the ECO keeps as it is
export RELEASED_RESULTS ?= $(abspath $(WORK_HOME)/../fabric)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
