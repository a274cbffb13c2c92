# ==========================================================================
# g21.mk: release 2.1, the 2.0 fabric with a routable row channel
# ==========================================================================

# The 2.0 fabric laid out again on the 2.0 tile as released, with the
# repeaters of the tiles' centre pins placed by the flow. Release 2.0 keeps
# its own folders and targets.

.PHONY: g21-fabric g21-probe g21-channel-budget

g21-fabric: g11-tile
	$(MAKE) -j 1 LEVEL=fabric VARIANT=g21 fabric-layout

# ==========================================================================
# Probe
# ==========================================================================

# The 2.0 trial that broke: seven more slew drivers to SLVT after global
# routing, here on the 2.1 flow, laid out through detailed routing
g21-probe: g11-tile
	$(MAKE) -j 1 LEVEL=fabric VARIANT=g21probe fabric-route

# ==========================================================================
# Channel budget
# ==========================================================================

# Tracks of the channel between the tile rows against their use, by layer
# and class, read from each layout's globally routed database, with a
# picture of the overflow over the channel. CHANNEL_LAYOUTS names the build
# folders; each must have been laid out through global routing.
CHANNEL_LAYOUTS ?= fabric_g11 fabric_g21
CHANNEL_OUT     ?= $(abspath $(shell readlink -f build))/channel
CHANNEL_AREA    ?= 0 110 368.514 135
TILE_SIZE       ?= 84.16 84.16

g21-channel-budget:
	mkdir -p $(CHANNEL_OUT)
	for layout in $(CHANNEL_LAYOUTS); do \
	  base=build/$$layout/results/asap7/fabric/base; \
	  test -f $$base/5_1_grt.odb || { echo "g21-channel-budget: $$layout has no globally routed database"; exit 1; }; \
	  CHANNEL_DB=$$base/5_1_grt.odb CHANNEL_BUDGET=$(CHANNEL_OUT)/$$layout.tsv CHANNEL_DEF=$(CHANNEL_OUT)/$$layout.def \
	    $(LAYOUT_SESSION) flow/g21/channel_budget.tcl > $(CHANNEL_OUT)/$$layout.log 2>&1 \
	    || { tail -20 $(CHANNEL_OUT)/$$layout.log; exit 1; }; \
	  $(PYTHON) scripts/congestion_map.py --def $(CHANNEL_OUT)/$$layout.def \
	    --report build/$$layout/reports/asap7/fabric/base/congestion.rpt --area $(CHANNEL_AREA) \
	    --tile-size $(TILE_SIZE) --scale 5 --out $(CHANNEL_OUT)/$${layout}_congestion.png || exit 1; \
	done

# The channel pictures of the documents, from the 2.0 and 2.1 layouts
.PHONY: doc-image-channel
doc-image-channel: g21-channel-budget
	cp $(CHANNEL_OUT)/fabric_g11_congestion.png doc/images/channel_congestion_g11.png
	cp $(CHANNEL_OUT)/fabric_g21_congestion.png doc/images/channel_congestion_g21.png
