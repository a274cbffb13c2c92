# ==========================================================================
# g11.mk: release 2.0, the 1.1 GHz speed grade
# ==========================================================================

# Both levels are laid out again from the release 1.2 sources, with copies
# of the constraints and settings at the 0.908 ns period. The layouts of
# releases 1.0 to 1.2 keep their own folders.

.PHONY: g11-tile g11-fabric g11-layout

g11-tile: eco12-sources
	$(MAKE) -j 1 LEVEL=tile VARIANT=g11 layout

g11-fabric: g11-tile
	$(MAKE) -j 1 LEVEL=fabric VARIANT=g11 fabric-layout

g11-layout: g11-fabric

# ==========================================================================
# Length-four hop
# ==========================================================================

# Each part's worst setup slack at SS in a tile layout, against the given
# constraints; by default the 2.0 tile's flow netlist and parasitics
HOP_NETLIST ?= build/tile_g11/results/asap7/tile/base/6_final.v
HOP_SPEF    ?= build/tile_g11/results/asap7/tile/base/6_final.spef
HOP_SDC     ?= constraints/tile_func_g11.sdc

.PHONY: g11-hop-parts
g11-hop-parts:
	HOP_LIBERTY="$(SLOW_LIBERTY)" HOP_NETLIST=$(abspath $(HOP_NETLIST)) HOP_SPEF=$(abspath $(HOP_SPEF)) \
	  HOP_SDC=$(abspath $(HOP_SDC)) $(CHECK_TIMER) scripts/hop_parts.tcl > build/hop_parts.log 2>&1 \
	  || { tail -20 build/hop_parts.log; exit 1; }
	grep '^HOP ' build/hop_parts.log

# ==========================================================================
# Starting point
# ==========================================================================

# The release 1.2 layouts (the 1.1 tile and the 1.2 fabric, from make
# signoff-12) timed at 0.908 ns with the 2.0 constraints, and the worst 200
# endpoints of each level and of both flat by class. The timing fails at
# this period, so only a missing endpoint list stops the target.
G11_START ?= $(abspath $(shell readlink -f build))/g11_start

.PHONY: g11-start-point
g11-start-point:
	rm -rf $(G11_START) && mkdir -p $(G11_START)
	-signoff run signoff/tile_g11.toml --only slack -D layout=build/tile_eco -j $(THREADS) \
	  --out $(G11_START)/tile > $(G11_START)/tile.log
	-signoff run signoff/fabric_g11.toml --only slack -D layout=build/fabric_eco12 -D tile_views=build/tile_eco/views \
	  -D tile_report=build/signoff/tile_eco/report.json -j $(THREADS) --out $(G11_START)/fabric > $(G11_START)/fabric.log
	-$(MAKE) --no-print-directory check-flat-timing CHECKS_OUT=$(G11_START) CHECK_THREADS=$(THREADS) \
	  TILE_SIGNOFF_DIR=$(CHECKS_ROOT)/signoff/tile_eco FABRIC_SIGNOFF_DIR=$(CHECKS_ROOT)/signoff/fabric_eco12 \
	  CHECK_FUNC_SDC=constraints/fabric_func_g11.sdc \
	  FLAT_TIMING_OPTIONS="--worst-endpoints 200 --endpoint-table $(G11_START)/flat_endpoints.tsv" > $(G11_START)/flat.log 2>&1
	for level in tile fabric; do \
	  $(PYTHON) scripts/timing_classes.py --level $$level --setup $(G11_START)/$$level/timing/func/SS/sta.tsv \
	    --hold $(G11_START)/$$level/timing/func/FF/sta.tsv --rst $(G11_START)/$$level.rst || exit 1; \
	done
	$(PYTHON) scripts/timing_classes.py --level flat --setup $(G11_START)/flat_endpoints.tsv \
	  --hold $(G11_START)/flat_endpoints.tsv --rst $(G11_START)/flat.rst
