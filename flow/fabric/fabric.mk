# ==========================================================================
# fabric.mk: fabric targets of the top Makefile
# ==========================================================================

# The top Makefile includes this file at every level. fabric-TARGET runs at
# the fabric level, with that level's config.mk and build folder.
FABRIC_TARGETS  := fabric-synth fabric-floorplan fabric-place fabric-check-floorplan
FABRIC_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: $(FABRIC_TARGETS)

ifneq ($(LEVEL),fabric)

$(FABRIC_TARGETS):
	$(MAKE) -f $(FABRIC_MAKEFILE) LEVEL=fabric $@

else

fabric-synth:           $(BUILD)/synth.done
fabric-floorplan:       $(BUILD)/fabric_floorplan.done
fabric-place:           $(BUILD)/fabric_place.done $(BUILD)/fabric_placement.png
fabric-check-floorplan: $(BUILD)/fabric_place.done
	$(WITH_FLOW) $(PYTHON) scripts/check_fabric_floorplan.py \
	  --def $(RESULTS)/3_3_place_gp.def --plan $(BUILD)/floorplan/floorplan.json \
	  --lef $$TECH_LEF $(TILE_VIEWS)/tile.lef --config $(CONFIG)

# ==========================================================================
# Tile views
# ==========================================================================

# The tile flow's own views when TILE_OWN_VIEWS names their folder, else an
# abstract of its latest database: placed, whose inputs are buffered, or
# else its floorplan
TILE_RESULTS := $(abspath $(BUILD)/../tile)/results/$(PLATFORM)/tile/base
TILE_DB      := $(firstword $(wildcard $(TILE_RESULTS)/3_3_place_gp.odb) $(TILE_RESULTS)/2_floorplan.odb)
TILE_SDC     := $(TILE_RESULTS)/2_floorplan.sdc
TILE_SOURCES := $(if $(TILE_OWN_VIEWS),$(TILE_OWN_VIEWS)/tile.lef $(TILE_OWN_VIEWS)/tile.lib,$(TILE_DB) $(TILE_SDC))

$(BUILD)/tile_views.inputs: $(BUILD)/flow.env FORCE
	$(call hash_inputs,$(TILE_SOURCES) flow/fabric/abstract.tcl $<)

$(BUILD)/tile_views.done: $(BUILD)/tile_views.inputs
	rm -rf $(TILE_VIEWS) && mkdir -p $(TILE_VIEWS)
ifneq ($(TILE_OWN_VIEWS),)
	cp $(TILE_OWN_VIEWS)/tile.lef $(TILE_OWN_VIEWS)/tile.lib $(TILE_VIEWS)/
else
	$(WITH_FLOW) TILE_DB=$(TILE_DB) TILE_SDC=$(TILE_SDC) TILE_VIEWS=$(TILE_VIEWS) \
	  $(LAYOUT_EXE) -exit flow/fabric/abstract.tcl > $(TILE_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(TILE_VIEWS)/abstract.log; exit 1; }
endif
	touch $@

$(BUILD)/synth.done: $(BUILD)/tile_views.done

# ==========================================================================
# Floorplan
# ==========================================================================

# The plan comes from the netlist and the tile's abstract, the bump map and
# its mesh from the plan's outline.
$(BUILD)/fabric_floorplan.inputs: $(BUILD)/synth.done $(BUILD)/tile_views.done FORCE
	$(call hash_inputs,$(SYNTH_NETLIST_FILES) $(SDC_FILE) $(TILE_VIEWS)/tile.lef $(TILE_VIEWS)/tile.lib \
	  flow/fabric_floorplan.py scripts/bump_map.py $(FLOW_FILES) $(BUILD)/flow.env)

$(BUILD)/fabric_floorplan.done: $(BUILD)/fabric_floorplan.inputs
	rm -rf $(RESULTS) $(REPORTS)
	$(WITH_FLOW) $(PYTHON) flow/fabric_floorplan.py --config $(CONFIG) \
	  --netlist $(SYNTH_NETLIST_FILES) --tile-lef $(TILE_VIEWS)/tile.lef --out-dir $(BUILD)/floorplan
	$(PYTHON) scripts/bump_map.py --out-dir $(BUILD)/bumps \
	  --die $$(sed -n 's/^export DIE_AREA *= *//p' $(BUILD)/floorplan/floorplan.mk)
	$(LAYOUT_FLOW) $(FLOORPLAN_STEPS)
	touch $@

# ==========================================================================
# Placement
# ==========================================================================

$(BUILD)/fabric_place.inputs: $(BUILD)/fabric_floorplan.done FORCE
	$(call hash_inputs,$(BUILD)/fabric_floorplan.inputs $(FLOW_FILES))

$(BUILD)/fabric_place.done: $(BUILD)/fabric_place.inputs
	rm -f $(RESULTS)/3_* $(REPORTS)/3_*
	$(LAYOUT_FLOW) $(PLACE_STEPS)
	@cat $(REPORTS)/3_placed_summary.rpt
	touch $@

$(BUILD)/fabric_placement.png: $(BUILD)/fabric_place.done flow/fabric/picture.tcl
	$(call run_picture,$(RESULTS)/3_3_place_gp.def,$@)

endif
