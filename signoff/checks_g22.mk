# ==========================================================================
# checks_g22.mk: the own checks on release 2.2
# ==========================================================================

# The checks of release 2.1 on the 2.0 tile and the 2.2 fabric

.PHONY: own-checks-g22

G22_CHECKS_OUT           ?= $(CHECKS_ROOT)/checks_g22
G22_FABRIC_RESULTS_DIR   ?= $(CHECKS_ROOT)/fabric_g22/results/asap7/fabric/base
G22_TILE_LEF             ?= $(CHECKS_ROOT)/fabric_g22/tile_views/tile.lef
G22_FABRIC_SIGNOFF_DIR   ?= $(CHECKS_ROOT)/signoff/fabric_g22
G22_FABRIC_SYNTH_NETLIST ?= $(CHECKS_ROOT)/fabric_g22/synth/fabric.v
G22_DESIGN               ?= designs/fabric_g22.json

own-checks-g22:
	@$(MAKE) --no-print-directory own-checks-g11 \
	  G11_OWN_CHECKS="$(G21_OWN_CHECKS)" \
	  G11_CHECKS_OUT=$(G22_CHECKS_OUT) \
	  G11_FABRIC_RESULTS_DIR=$(G22_FABRIC_RESULTS_DIR) \
	  G11_TILE_LEF=$(G22_TILE_LEF) \
	  G11_FABRIC_SIGNOFF_DIR=$(G22_FABRIC_SIGNOFF_DIR) \
	  G11_FABRIC_SYNTH_NETLIST=$(G22_FABRIC_SYNTH_NETLIST) \
	  G11_DESIGN=$(G22_DESIGN)
