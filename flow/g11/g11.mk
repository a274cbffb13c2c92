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
