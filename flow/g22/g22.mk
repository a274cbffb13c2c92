# ==========================================================================
# g22.mk: release 2.2, the release 2.1 fabric on the mended sources
# ==========================================================================

.PHONY: g22-fabric

g22-fabric: g11-tile
	$(MAKE) -j 1 LEVEL=fabric VARIANT=g22 fabric-layout
