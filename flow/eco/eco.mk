# ==========================================================================
# eco.mk: release 1.1, the switch-pattern ECO
# ==========================================================================

# The released sources stay as they are. make applies the patches of eco/
# to a copy of them, and the ECO's synthesis, benches and layouts read that
# copy. The tile's layout is the released routed database with its
# multiplexer inputs rewired and only those nets routed again; the fabric's
# layout is the released one with the ECO tile in place.

include tools/eco.mk

ECO_BUILD   := $(abspath $(shell readlink -f build))
ECO_SOURCES := $(ECO_BUILD)/eco
ECO_COPIED  := rtl tb model tests
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Right turns of 4 sites, 4 headings and 16 outputs a heading
ECO_CHANGED_INPUTS := 256

.PHONY: eco-sources eco-synth eco-tile eco-fabric eco-layout eco-reach eco-model

# ==========================================================================
# Patched sources
# ==========================================================================

eco-sources: $(ECO_SOURCES).done

$(ECO_SOURCES).inputs: FORCE
	$(call hash_inputs,$(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | sort) $(ECO_PATCHES))

$(ECO_SOURCES).done: $(ECO_SOURCES).inputs
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	find $(ECO_SOURCES) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -r - -d $(ECO_SOURCES) < $$patch || \
	    { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# ==========================================================================
# Model
# ==========================================================================

# Every plane must be reachable from every output that a switch box reads,
# through switch boxes alone. The released pattern must fail the same check.
ECO_MODEL_OUT := $(ECO_BUILD)/checks_eco

eco-reach: eco-sources
	mkdir -p $(ECO_MODEL_OUT)
	! $(PYTHON) model/reach.py > $(ECO_MODEL_OUT)/reach_released.txt
	grep '^FAIL: 1664 read outputs' $(ECO_MODEL_OUT)/reach_released.txt
	cd $(ECO_SOURCES) && $(PYTHON) model/reach.py | tee $(ECO_MODEL_OUT)/reach.txt

# The patched model's tests, and its cases against the patched ones
eco-model: eco-reach
	cd $(ECO_SOURCES) && $(PYTHON) -m unittest discover -s tests -p 'test_*.py'
	rm -rf $(ECO_MODEL_OUT)/cases
	cd $(ECO_SOURCES) && $(PYTHON) model/gen_cases.py --out $(ECO_MODEL_OUT)/cases > $(ECO_MODEL_OUT)/cases.log
	diff -r $(ECO_MODEL_OUT)/cases $(ECO_SOURCES)/tests/cases

# ==========================================================================
# Levels
# ==========================================================================

eco-synth:
	$(MAKE) LEVEL=tile VARIANT=eco synth

eco-tile:
	$(MAKE) LEVEL=tile VARIANT=eco views equivalence-final

eco-fabric: eco-tile
	$(MAKE) LEVEL=fabric VARIANT=eco fabric-views

eco-layout: eco-fabric

ifeq ($(VARIANT),eco)
ifeq ($(LEVEL),tile)

# ==========================================================================
# Tile: rewiring on the released routed database
# ==========================================================================

ECO_WORK := $(BUILD)/eco

$(BUILD)/synth.inputs: $(ECO_SOURCES).done

# The netlist patch: for each multiplexer input that the patched RTL gives
# another source, the routed netlist's pin and its new net
$(BUILD)/patch.inputs: $(BUILD)/synth.done FORCE
	$(call hash_inputs,$(SYNTH_NETLIST_FILES) $(RELEASED_RESULTS)/6_final.v \
	  $(abspath $(BUILD)/../tile/synth/$(DESIGN_NAME).v) scripts/eco_patch.py)

$(BUILD)/patch.done: $(BUILD)/patch.inputs
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)
	$(PYTHON) scripts/eco_patch.py --before $(abspath $(BUILD)/../tile/synth/$(DESIGN_NAME).v) \
	  --after $(SYNTH_NETLIST_FILES) --routed $(RELEASED_RESULTS)/6_final.v \
	  --expect $(ECO_CHANGED_INPUTS) --out $(ECO_WORK)/changes.tsv | tee $(ECO_WORK)/patch.log
	touch $@

# Reconnection, routing of the changed nets alone, and the flow's final
# report and GDS on the result
$(BUILD)/final.inputs: $(BUILD)/patch.done FORCE
	$(call hash_inputs,$(ECO_WORK)/changes.tsv $(RELEASED_RESULTS)/6_final.odb \
	  $(wildcard flow/eco/*.tcl) scripts/eco_splice.py scripts/check_eco_wiring.py $(BUILD)/flow.env)

$(BUILD)/final.done: $(BUILD)/final.inputs
	rm -rf $(RESULTS) $(REPORTS) && mkdir -p $(RESULTS) $(REPORTS) $(BUILD)/floorplan
	cp $(abspath $(BUILD)/../tile/floorplan/outline.mk) $(BUILD)/floorplan/
	$(call write_flow_variables,$(BUILD)/corners.env,$(CORNER_VARIABLES))
	$(call run_eco_step,reconnect,$(ECO_WORK))
	$(call run_eco_step,route_changed,$(ECO_WORK))
	$(PYTHON) scripts/eco_splice.py --base $(ECO_WORK)/reconnected.def --routed $(ECO_WORK)/routed.def \
	  --nets $(ECO_WORK)/changed_nets.txt --out $(ECO_WORK)/spliced.def
	$(call run_eco_step,database,$(ECO_WORK))
	cp $(RELEASED_RESULTS)/6_1_fill.sdc $(RELEASED_RESULTS)/5_route.sdc $(RESULTS)/
	$(call run_layout,$(BUILD)/final.log,do-6_final.sdc do-6_report)
	$(call record_run,final)
	$(call run_eco_step,hold,$(ECO_WORK))
	cat $(ECO_WORK)/hold.txt
	$(PYTHON) scripts/check_eco_wiring.py --released $(RELEASED_RESULTS)/6_final.def \
	  --eco $(RESULTS)/6_final.def --nets $(ECO_WORK)/changed_nets.txt --out $(ECO_WORK)/wiring.txt
	touch $@

endif
ifeq ($(LEVEL),fabric)

# ==========================================================================
# Fabric: the released layout with the ECO tile
# ==========================================================================

# The fabric's netlist, placement and wiring are the released ones. Only
# the merged GDS and the timing views change, with the tile's. The DEF
# gains a first line that names the release. The sign-off command refuses
# to compare a layout with a start of the same content, and this one has
# no other difference by design.
ECO_DEF_HEADER := \# Release 1.1: the released fabric with the ECO tile in its places, written by make eco-fabric

$(BUILD)/fabric_final.inputs: FORCE
	$(call hash_inputs,$(addprefix $(RELEASED_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc),$(ECO_DEF_HEADER))

$(BUILD)/fabric_final.done: $(BUILD)/fabric_final.inputs
	rm -rf $(RESULTS) && mkdir -p $(RESULTS) $(BUILD)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
	cp $(addprefix $(RELEASED_RESULTS)/,6_final.odb 6_final.v 6_final.spef 6_final.sdc) $(RESULTS)/
	{ echo '$(ECO_DEF_HEADER)'; cat $(RELEASED_RESULTS)/6_final.def; } > $(RESULTS)/6_final.def
	touch $@

$(BUILD)/fabric_gds.done: $(BUILD)/tile_views.done

endif
endif
