# ==========================================================================
# bumps.mk: hand-off checks of the bump map and mesh
# ==========================================================================

# Included by signoff/checks.mk, which sets CHECKS_OUT, CHECK_FABRIC_DEF,
# FABRIC_SIGNOFF_DIR and PYTHON.

.PHONY: bump-checks check-bump-current check-bump-grid

BUMP_NOTES ?= doc/integration.rst

# $(call bump_map,DEF,folder): the committed bump map of a layout's outline,
# whose feed points must be the ones that sign-off reads
define bump_map
	$(PYTHON) scripts/bump_map.py --def $(1) --out-dir $(2)
	cmp -s $(2)/bump_sources.toml signoff/fabric_sources.toml || \
	  { echo "signoff/fabric_sources.toml is not the bump map of $(1): see $(2)/bump_sources.toml"; exit 1; }
endef

# ==========================================================================
# Current of each bump
# ==========================================================================

# The sign-off run's own layout gives the bump map, and its drop analysis
# the currents.
check-bump-current:
	rm -f $(CHECKS_OUT)/bump-current.txt $(CHECKS_OUT)/bump-current.rst
	$(call bump_map,$(FABRIC_SIGNOFF_DIR)/layout/final.def,$(CHECKS_OUT)/bump_current)
	$(PYTHON) scripts/bump_current.py --run $(FABRIC_SIGNOFF_DIR) --sources signoff/fabric_sources.toml \
	  --bump-map $(CHECKS_OUT)/bump_current/bump_map.csv --nets VDD VSS $(if $(BUMP_NOTES),--notes $(BUMP_NOTES)) \
	  --table $(CHECKS_OUT)/bump-current.rst --out $(CHECKS_OUT)/bump-current.txt

# ==========================================================================
# Grid description
# ==========================================================================

# The description that the bump map writes for the grid generator, against
# the mesh in the routed DEF. BUMP_GRID_DESCRIPTION may name another, such
# as the one that a layout was built from.
BUMP_GRID_DESCRIPTION ?= $(CHECKS_OUT)/bump_grid/bump_grid.tcl

check-bump-grid:
	rm -f $(CHECKS_OUT)/bump-grid.txt $(CHECKS_OUT)/bump-grid.rst
	$(call bump_map,$(CHECK_FABRIC_DEF),$(CHECKS_OUT)/bump_grid)
	$(PYTHON) scripts/check_grid_description.py --def $(CHECK_FABRIC_DEF) \
	  --description $(BUMP_GRID_DESCRIPTION) $(if $(BUMP_NOTES),--notes $(BUMP_NOTES)) \
	  --table $(CHECKS_OUT)/bump-grid.rst --out $(CHECKS_OUT)/bump-grid.txt

# ==========================================================================
# Both
# ==========================================================================

# The second check runs even when the first fails.
bump-checks:
	status=0; \
	$(MAKE) --no-print-directory check-bump-current || status=1; \
	$(MAKE) --no-print-directory check-bump-grid || status=1; \
	exit $$status
