# ==========================================================================
# fabric.mk: fabric targets of the top Makefile
# ==========================================================================

# The top Makefile includes this file at every level. fabric-TARGET runs at
# the fabric level, with that level's config.mk and build folder.
FABRIC_TARGETS  := fabric-synth fabric-floorplan fabric-place fabric-check-floorplan \
                   fabric-cts fabric-route fabric-final fabric-gds fabric-views \
                   fabric-layout fabric-picture
FABRIC_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: $(FABRIC_TARGETS)

ifneq ($(LEVEL),fabric)

$(FABRIC_TARGETS):
	$(MAKE) -f $(FABRIC_MAKEFILE) LEVEL=fabric $@

else

fabric-synth:           $(BUILD)/synth.done
fabric-floorplan:       $(BUILD)/fabric_floorplan.done
fabric-place:           $(BUILD)/fabric_place.done $(BUILD)/fabric_placement.png
fabric-cts:             $(BUILD)/fabric_cts.done
fabric-route:           $(BUILD)/fabric_route.done
fabric-final:           $(BUILD)/fabric_final.done $(BUILD)/fabric_routing.png
fabric-gds:             $(BUILD)/fabric_gds.done
fabric-views:           $(BUILD)/fabric_views.done
fabric-layout:          fabric-views fabric-final
fabric-picture:         $(BUILD)/fabric_routing.png
fabric-check-floorplan: $(BUILD)/fabric_place.done
	$(WITH_FLOW) $(PYTHON) scripts/check_fabric_floorplan.py \
	  --def $(RESULTS)/3_3_place_gp.def --plan $(BUILD)/floorplan/floorplan.json \
	  --lef $$TECH_LEF $(TILE_VIEWS)/tile.lef --config $(CONFIG)

# ==========================================================================
# Tile views
# ==========================================================================

# The tile flow's own views when TILE_OWN_VIEWS names their folder, copied
# as they are, else an abstract of its latest database: placed, whose
# inputs are buffered, or else its floorplan. That abstract has one timing
# view, which stands in for every corner. The tile's own abstract already
# has its centre pin row open on M6.
TILE_RESULTS := $(abspath $(BUILD)/../tile)/results/$(PLATFORM)/tile/base
TILE_DB      := $(firstword $(wildcard $(TILE_RESULTS)/3_3_place_gp.odb) $(TILE_RESULTS)/2_floorplan.odb)
TILE_SDC     := $(TILE_RESULTS)/2_floorplan.sdc
TILE_FILES   := tile.lef tile.gds tile.v tile_slow.lib tile_fast.lib tile_typical.lib
TILE_SOURCES := $(if $(TILE_OWN_VIEWS),$(addprefix $(TILE_OWN_VIEWS)/,$(TILE_FILES)),$(TILE_DB) $(TILE_SDC))

$(BUILD)/tile_views.inputs: $(BUILD)/flow.env FORCE
	$(call hash_inputs,$(TILE_SOURCES) flow/fabric/abstract.tcl $<)

$(BUILD)/tile_views.done: $(BUILD)/tile_views.inputs
	rm -rf $(TILE_VIEWS) && mkdir -p $(TILE_VIEWS)
ifneq ($(TILE_OWN_VIEWS),)
	cp $(addprefix $(TILE_OWN_VIEWS)/,$(TILE_FILES)) $(TILE_VIEWS)/
else
	$(WITH_FLOW) TILE_DB=$(TILE_DB) TILE_SDC=$(TILE_SDC) TILE_VIEWS=$(TILE_VIEWS) \
	  $(LAYOUT_EXE) -exit flow/fabric/abstract.tcl > $(TILE_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(TILE_VIEWS)/abstract.log; exit 1; }
	cp $(TILE_VIEWS)/tile_slow.lib $(TILE_VIEWS)/tile_fast.lib
	cp $(TILE_VIEWS)/tile_slow.lib $(TILE_VIEWS)/tile_typical.lib
endif
	touch $@

$(BUILD)/synth.done: $(BUILD)/tile_views.done

# The stages after placement need the tile's own views
.PHONY: tile-own-views
tile-own-views:
	@test -n "$(TILE_OWN_VIEWS)" || { echo "fabric: the tile has no views of its own yet (build/tile/views.done)"; exit 1; }

# ==========================================================================
# Floorplan
# ==========================================================================

# A variant starts from the released routed database (flow/eco/eco.mk),
# unless it is a new layout from synthesis.
ifneq ($(if $(VARIANT),$(FULL_LAYOUT),1),)

# The plan comes from the netlist and the tile's abstract, the bump map and
# its mesh from the plan's outline.
$(BUILD)/fabric_floorplan.inputs: $(BUILD)/synth.done $(BUILD)/tile_views.done FORCE
	$(call hash_inputs,$(SYNTH_NETLIST_FILES) $(SDC_FILE) $(addprefix $(TILE_VIEWS)/,tile.lef tile_slow.lib) \
	  flow/fabric_floorplan.py scripts/bump_map.py signoff/fabric_sources.toml $(FLOW_FILES) $(BUILD)/flow.env)

$(BUILD)/fabric_floorplan.done: $(BUILD)/fabric_floorplan.inputs
	rm -rf $(RESULTS) $(REPORTS)
	$(WITH_FLOW) $(PYTHON) flow/fabric_floorplan.py --config $(CONFIG) \
	  --netlist $(SYNTH_NETLIST_FILES) --tile-lef $(TILE_VIEWS)/tile.lef --out-dir $(BUILD)/floorplan
	$(PYTHON) scripts/bump_map.py --out-dir $(BUILD)/bumps \
	  --die $$(sed -n 's/^export DIE_AREA *= *//p' $(BUILD)/floorplan/floorplan.mk)
	cmp -s $(BUILD)/bumps/bump_sources.toml signoff/fabric_sources.toml || \
	  { echo "signoff/fabric_sources.toml is not the bump map of this outline: see $(BUILD)/bumps/bump_sources.toml"; exit 1; }
	$(call run_layout,$(BUILD)/floorplan.log,$(FLOORPLAN_STEPS))
	touch $@

# ==========================================================================
# Placement and scan chains
# ==========================================================================

$(BUILD)/fabric_place.inputs: $(BUILD)/fabric_floorplan.done FORCE
	$(call hash_inputs,$(BUILD)/fabric_floorplan.inputs $(FLOW_FILES))

$(BUILD)/fabric_place.done: $(BUILD)/fabric_place.inputs
	rm -f $(RESULTS)/3_* $(REPORTS)/3_*
	$(call run_layout,$(BUILD)/place.log,$(PLACE_STEPS))
	$(call record_run,place)
	touch $@

$(BUILD)/fabric_placement.png: $(BUILD)/fabric_place.done flow/fabric/picture.tcl
	$(call run_picture,$(RESULTS)/3_3_place_gp.def,$@)

# ==========================================================================
# Clock trees, routing and finishing
# ==========================================================================

# Each stage starts from the saved database of the one before.
$(BUILD)/fabric_cts.inputs: $(BUILD)/fabric_place.done FORCE
	$(call hash_inputs,$(BUILD)/fabric_place.inputs $(FLOW_FILES) $(SDC_FILE))

$(BUILD)/fabric_cts.done: $(BUILD)/fabric_cts.inputs | tile-own-views
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.* $(RESULTS)/4_*
	$(call run_layout,$(BUILD)/cts.log,$(CTS_STEPS))
	$(call record_run,cts)
	touch $@

$(BUILD)/fabric_route.inputs: $(BUILD)/fabric_cts.done FORCE
	$(call hash_inputs,$(BUILD)/fabric_cts.inputs $(FLOW_FILES) tools/route.tcl)

$(BUILD)/fabric_route.done: $(BUILD)/fabric_route.inputs
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(call run_layout,$(BUILD)/route.log,$(ROUTE_STEPS))
	$(call record_run,grt)
	$(call record_run,drt)
	touch $@

$(BUILD)/fabric_final.inputs: $(BUILD)/fabric_route.done FORCE
	$(call hash_inputs,$(BUILD)/fabric_route.inputs $(FLOW_FILES))

$(BUILD)/fabric_final.done: $(BUILD)/fabric_final.inputs
	rm -f $(RESULTS)/6_*
	$(call run_layout,$(BUILD)/final.log,$(FINAL_STEPS))
	$(call record_run,final)
	touch $@

$(BUILD)/fabric_routing.png: $(BUILD)/fabric_final.done flow/fabric/picture.tcl
	$(call run_picture,$(RESULTS)/6_final.def,$@)

endif

# The tile's GDS is merged in, from the copy in TILE_VIEWS.
$(BUILD)/fabric_gds.done: $(BUILD)/fabric_final.done
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	$(call run_layout,$(BUILD)/gds.log,$(GDS_STEPS))
	test -s $(RESULTS)/6_final.gds
	touch $@

# ==========================================================================
# Views
# ==========================================================================

# The abstract, a timing view and the parasitics of each corner, the GDS
# with the tiles merged, the final netlist and the constraints that the
# views were made from
VIEWS := $(BUILD)/views

# The abstract and the timing views are committed in views/fabric, so each
# names this target in its first line, in place of the writer's own.
VIEW_HEADER := Generated by make fabric-views, not edited by hand

$(BUILD)/fabric_views.done: $(BUILD)/fabric_gds.done flow/fabric/views.tcl flow/mode_sdc.tcl $(SDC_FILE) \
                            constraints/fabric_func.sdc constraints/fabric_shift.sdc $(VIEWS_SDC_func)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(call write_flow_variables,$(BUILD)/corners.env,$(CORNER_VARIABLES))
	$(call run_views,slow,$(VIEWS))
	$(call run_views,fast,$(VIEWS))
	$(call run_views,typical,$(VIEWS))
	$(call run_mode_sdc,func,$(VIEWS))
	$(call run_mode_sdc,shift,$(VIEWS))
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN_NAME).v
	sed -i -e '1i # $(VIEW_HEADER)' -e '1{/generated-by:/d}' $(VIEWS)/$(DESIGN_NAME).lef
	sed -i -e '1i /* $(VIEW_HEADER) */' -e '1{/generated-by:/d}' $(VIEWS)/$(DESIGN_NAME)_*.lib
	ls -l $(VIEWS)
	touch $@

endif
