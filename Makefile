# ==========================================================================
# Makefile: synthesis, floorplan and placement of each level
# ==========================================================================

LEVEL   ?= tile
THREADS ?= 8
PYTHON  ?= python3

# Python with the layout readers, for the scripts that read GDS
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
MAKEFLAGS   += --no-builtin-rules
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# A variant (eco) is a change on a level's released layout, with a build
# folder and settings of its own.
VARIANT ?=

# The build folder may be a link. Some tools refuse paths through links, so
# BUILD is the real path.
BUILD     := $(abspath $(shell readlink -f build))/$(LEVEL)$(if $(VARIANT),_$(VARIANT))
CONFIG    := $(abspath $(if $(VARIANT),flow/$(VARIANT)/$(LEVEL).mk,flow/$(LEVEL)/config.mk))
WORK_HOME := $(BUILD)

ifeq ($(wildcard $(CONFIG)),)
  $(error $(CONFIG) does not exist, so level $(LEVEL) has no flow yet)
endif

# The settings of CONFIG serve the stamps here. The flow reads CONFIG itself
# and the other tools get its values from the flow, so none of them leaks
# into the environment of the recipes.
OWN_VARIABLES := $(.VARIABLES)
include $(CONFIG)
unexport $(filter-out $(OWN_VARIABLES) OWN_VARIABLES,$(.VARIABLES))

include tools/tools.mk

RESULTS = $(BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# The sign-off configuration whose limits the floorplan checks read
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
REPORTS = $(BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base

.PHONY: synth floorplan place equivalence check-floorplan picture ci-flow clean FORCE \
        cts route final gds views equivalence-final check-final layout

synth:           $(BUILD)/synth.done
floorplan:       $(BUILD)/floorplan.done
place:           $(BUILD)/place.done $(BUILD)/$(DESIGN_NAME)_placed.png
equivalence:     $(BUILD)/equivalence.done
picture:         $(BUILD)/$(DESIGN_NAME)_placed.png
ci-flow:         $(BUILD)/place.done $(BUILD)/equivalence.done check-floorplan
cts:             $(BUILD)/cts.done
route:           $(BUILD)/route.done
final:           $(BUILD)/final.done $(BUILD)/$(DESIGN_NAME)_routed.png
gds:             $(BUILD)/gds.done
views:           $(BUILD)/views.done
equivalence-final: $(BUILD)/equivalence_final.done
layout:          views equivalence-final check-final

clean:
	rm -rf $(BUILD)

# ==========================================================================
# Stamps
# ==========================================================================

# A stage is redone when the content of its inputs changes, not their dates.
# Each .inputs file holds a hash of them and is rewritten only when that hash
# changes, so its date moves only then.
# $(call hash_inputs,files,words)
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The view script runs after the layout and reads none of its stages, so it
# is left out here, and a change to it redoes the views alone.
FLOW_FILES := $(CONFIG) tools/tools.mk tools/layout.tcl \
              $(filter-out flow/$(LEVEL)/views.tcl,$(sort $(wildcard flow/$(LEVEL)/*.tcl))) $(FLOW_EXTRA_FILES)

# The layout stages write their figures to REPORTS as STAGE_summary.rpt and
# one line of them to runs.txt, with RUN_NOTE if given.
RUN_NOTE ?=

# $(call record_run,stage)
define record_run
	@cat $(REPORTS)/$(1)_summary.rpt
	@printf '%s %-6s %s | %s\n' "$$(date -u +%Y-%m-%dT%H:%MZ)" $(1) \
	  "$$(cat $(REPORTS)/$(1)_summary.line)" "$(RUN_NOTE)" >> $(BUILD)/runs.txt
endef

# ==========================================================================
# Flow variables
# ==========================================================================

$(BUILD)/flow.env: FORCE
	@mkdir -p $(BUILD)
	$(call write_flow_variables,$@.next)
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# ==========================================================================
# Synthesis
# ==========================================================================

$(BUILD)/synth.inputs: $(BUILD)/flow.env FORCE
	$(call hash_inputs,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl tools/cut_arcs.py /opt/signoff/sdc.tcl $<,$(DESIGN_NAME) $(VERILOG_FILES))

$(BUILD)/synth.done: $(BUILD)/synth.inputs
	$(call run_synthesis,$(BUILD)/synth)
	@cat $(BUILD)/synth/area.txt
	touch $@

# ==========================================================================
# Floorplan
# ==========================================================================

$(BUILD)/floorplan.inputs: $(BUILD)/synth.done FORCE
	$(call hash_inputs,$(SYNTH_NETLIST_FILES) $(SDC_FILE) flow/floorplan.py $(FLOW_FILES) $(BUILD)/flow.env)

$(BUILD)/floorplan.done: $(BUILD)/floorplan.inputs
	rm -rf $(RESULTS) $(REPORTS)
	$(WITH_FLOW) $(PYTHON) flow/floorplan.py $(LEVEL) --config $(CONFIG) \
	  --netlist $(SYNTH_NETLIST_FILES) --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  --tracks $$PLATFORM_DIR/openRoad/make_tracks.tcl --out $(BUILD)/floorplan
	$(call run_layout,$(BUILD)/floorplan.log,$(FLOORPLAN_STEPS))
	touch $@

# ==========================================================================
# Placement
# ==========================================================================

$(BUILD)/place.inputs: $(BUILD)/floorplan.done FORCE
	$(call hash_inputs,$(BUILD)/floorplan.inputs $(FLOW_FILES))

$(BUILD)/place.done: $(BUILD)/place.inputs
	rm -f $(RESULTS)/3_* $(REPORTS)/3_*
	$(call run_layout,$(BUILD)/place.log,$(PLACE_STEPS))
	$(call record_run,place)
	touch $@

$(BUILD)/picture.inputs: $(BUILD)/place.done FORCE
	$(call hash_inputs,$(BUILD)/place.inputs flow/$(LEVEL)/picture.tcl tools/tools.mk)

$(BUILD)/$(DESIGN_NAME)_placed.png: $(BUILD)/picture.inputs
	$(call run_picture,$(RESULTS)/3_3_place_gp.def,$@)

# ==========================================================================
# Checks
# ==========================================================================

# The last netlist of the flow against the RTL
$(BUILD)/equivalence.inputs: $(BUILD)/place.done FORCE
	$(call hash_inputs,$(RESULTS)/3_3_place_gp.v $(VERILOG_FILES) tools/tools.mk $(BUILD)/flow.env)

$(BUILD)/equivalence.done: $(BUILD)/equivalence.inputs
	$(call run_equivalence,$(RESULTS)/3_3_place_gp.v,$(BUILD)/equivalence)
	touch $@

# The placed design and the flow's settings against the floorplan targets
check-floorplan: $(BUILD)/place.done
	$(WITH_FLOW) $(PYTHON) scripts/check_floorplan.py $(LEVEL) --config $(CONFIG) \
	  --def $(RESULTS)/3_3_place_gp.def --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  --synthesis-netlist $(SYNTH_NETLIST_FILES) --signoff $(SIGNOFF_CONFIG)

# ==========================================================================
# Clock tree, routing and finishing
# ==========================================================================

# A variant makes its routed database in stages of its own, unless it is a
# new layout from synthesis (FULL_LAYOUT in its settings).
ifneq ($(if $(VARIANT),$(FULL_LAYOUT),1),)

# Each stage starts from the saved database of the one before.
$(BUILD)/cts.inputs: $(BUILD)/place.done FORCE
	$(call hash_inputs,$(BUILD)/place.inputs $(FLOW_FILES) constraints/$(LEVEL)_func.sdc)

$(BUILD)/cts.done: $(BUILD)/cts.inputs
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.* $(RESULTS)/4_*
	$(call run_layout,$(BUILD)/cts.log,$(CTS_STEPS))
	$(call record_run,cts)
	touch $@

$(BUILD)/route.inputs: $(BUILD)/cts.done FORCE
	$(call hash_inputs,$(BUILD)/cts.inputs $(FLOW_FILES))

$(BUILD)/route.done: $(BUILD)/route.inputs
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(call run_layout,$(BUILD)/route.log,$(ROUTE_STEPS))
	$(call record_run,grt)
	$(call record_run,drt)
	touch $@

$(BUILD)/final.inputs: $(BUILD)/route.done FORCE
	$(call hash_inputs,$(BUILD)/route.inputs $(FLOW_FILES))

$(BUILD)/final.done: $(BUILD)/final.inputs
	rm -f $(RESULTS)/6_*
	$(call run_layout,$(BUILD)/final.log,$(FINAL_STEPS))
	$(call record_run,final)
	touch $@

$(BUILD)/$(DESIGN_NAME)_routed.png: $(BUILD)/final.done flow/$(LEVEL)/picture.tcl
	$(call run_picture,$(RESULTS)/6_final.def,$@)

endif

$(BUILD)/gds.done: $(BUILD)/final.done
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	$(call run_layout,$(BUILD)/gds.log,$(GDS_STEPS))
	test -s $(RESULTS)/6_final.gds
	touch $@

# ==========================================================================
# Views
# ==========================================================================

# The abstract, a timing view and the parasitics of each corner, the GDS,
# the final netlist and the constraints that the views were made from
VIEWS := $(BUILD)/views

# The tile's abstract as written blocks M6 over the whole outline, and with
# it the room that a via from M7 needs beside each centre pin, so the router
# found no way into any of them. The abstract of the views opens the pin row
# and blocks only the tile's own metal in it, as its GDS draws it. The
# fabric is laid out with this abstract unchanged.
ifeq ($(LEVEL),tile)
  PIN_ACCESS := flow/tile_access.py
endif

$(BUILD)/views.done: $(BUILD)/gds.done flow/$(LEVEL)/views.tcl flow/mode_sdc.tcl \
                     constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc $(VIEWS_SDC_func) $(PIN_ACCESS)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(call write_flow_variables,$(BUILD)/corners.env,$(CORNER_VARIABLES))
	$(call run_views,slow,$(VIEWS))
	$(call run_views,fast,$(VIEWS))
	$(call run_views,typical,$(VIEWS))
	$(call run_mode_sdc,func,$(VIEWS))
	$(call run_mode_sdc,shift,$(VIEWS))
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN_NAME).v
ifneq ($(PIN_ACCESS),)
	$(LAYOUT_PYTHON) $(PIN_ACCESS) --lef $(VIEWS)/$(DESIGN_NAME)_bloated.lef --gds $(VIEWS)/$(DESIGN_NAME).gds \
	  --out $(VIEWS)/$(DESIGN_NAME).lef
endif
	ls -l $(VIEWS)
	touch $@

# ==========================================================================
# Checks of the final layout
# ==========================================================================

$(BUILD)/equivalence_final.inputs: $(BUILD)/final.done FORCE
	$(call hash_inputs,$(RESULTS)/6_final.v $(VERILOG_FILES) tools/tools.mk $(BUILD)/flow.env)

$(BUILD)/equivalence_final.done: $(BUILD)/equivalence_final.inputs
	$(call run_equivalence,$(RESULTS)/6_final.v,$(BUILD)/equivalence_final)
	touch $@

check-final: $(BUILD)/final.done
	$(WITH_FLOW) $(PYTHON) scripts/check_floorplan.py $(LEVEL) --config $(CONFIG) \
	  --def $(RESULTS)/6_final.def --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	  --synthesis-netlist $(SYNTH_NETLIST_FILES) --routed --signoff $(SIGNOFF_CONFIG)

# ==========================================================================
# Other levels
# ==========================================================================

# The fabric's own targets (fabric-synth, fabric-floorplan, fabric-place and
# the like) come with its flow in flow/fabric/fabric.mk. Any other
# LEVEL-TARGET runs TARGET at that level.
-include flow/fabric/fabric.mk

# Release 1.1, the switch-pattern ECO on the released layouts
include flow/eco/eco.mk

# Release 1.2, the input stream ECO on the release 1.1 fabric
include flow/eco12/eco12.mk

# Release 2.0, the 1.1 GHz speed grade laid out from synthesis
include flow/g11/g11.mk

# Release 2.1, the 2.0 fabric laid out again with a routable row channel
include flow/g21/g21.mk
include flow/g22/g22.mk

tile-%:
	$(MAKE) LEVEL=tile $*

fabric-%:
	$(MAKE) LEVEL=fabric $*

# ==========================================================================
# Pictures of the documents
# ==========================================================================

# The routed layouts of both levels, the release 2.0, 2.1 and 2.2 fabrics'
# and the overflow over the 2.0 and 2.1 channels between the rows, at a
# width that suits the documents, from the same picture scripts as the
# build's own
.PHONY: doc-images
doc-images:
	$(MAKE) LEVEL=tile final
	$(MAKE) fabric-final
	$(MAKE) LEVEL=tile IMAGE_WIDTH=420 doc-image-tile
	$(MAKE) LEVEL=fabric IMAGE_WIDTH=900 doc-image-fabric
	$(MAKE) g11-fabric
	$(MAKE) LEVEL=fabric VARIANT=g11 IMAGE_WIDTH=900 doc-image-fabric_g11
	$(MAKE) g21-fabric
	$(MAKE) LEVEL=fabric VARIANT=g21 IMAGE_WIDTH=900 doc-image-fabric_g21
	$(MAKE) g22-fabric
	$(MAKE) LEVEL=fabric VARIANT=g22 IMAGE_WIDTH=900 doc-image-fabric_g22
	$(MAKE) doc-image-channel

doc-image-%:
	$(call run_picture,$(RESULTS)/6_final.def,$(abspath doc/images/$*_routed.png))
	rm -f doc/images/$*_routed.log

# ==========================================================================
# Continuous integration
# ==========================================================================

# The README's test command: the model's own tests and those of the own
# checks' scripts, the generated cases, the reach check of the switch
# pattern with the patched model's tests, the function checks of the
# release 2.2 sources at 0.908 ns, the 2.0 tile through global placement
# with its equivalence proof, the 2.0 tile laid out with its views, which
# the fabric's synthesis reads, each level's constraints before routing and
# the four-state reset check of the RTL and both synthesized netlists. The
# 2.0 tile runs the fabric's bench on the same sources, so it runs once, in
# fabric_g22's. Each sign-off run writes to a folder of its own.
CI_OUT := build/ci

.PHONY: ci
ci:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'
	$(PYTHON) -m unittest discover -s scripts -p 'test_*.py'
	rm -rf $(CI_OUT)/cases
	$(PYTHON) model/gen_cases.py --out $(CI_OUT)/cases
	diff -r $(CI_OUT)/cases tests/cases
	$(MAKE) eco-reach
	cd build/eco && $(PYTHON) -m unittest discover -s tests -p 'test_*.py'
	$(MAKE) eco12-sources
	signoff run signoff/fabric_g22.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/fabric_g22
	signoff run signoff/tile_g11.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/tile_g11
	$(MAKE) LEVEL=tile VARIANT=g11 ci-flow
	signoff run signoff/tile_g11.toml --early build/tile_g11/results/asap7/tile/base/3_3_place_gp.def \
	  -j $(THREADS) --out $(CI_OUT)/tile_g11_early
	$(MAKE) -j 1 g11-tile
	$(MAKE) LEVEL=fabric VARIANT=g22 synth
	signoff run signoff/fabric_g22.toml --early build/fabric_g22/synth/fabric.v -j $(THREADS) \
	  --out $(CI_OUT)/fabric_g22_early
	$(MAKE) check-reset-x CHECK_DESIGN=designs/fabric_g22.json CHECKS_OUT=$(CI_OUT)/checks \
	  CHECK_CASES=build/eco12/tests/cases CHECK_TILE_SYNTH_NETLIST=build/tile_g11/synth/tile.v \
	  CHECK_FABRIC_SYNTH_NETLIST=build/fabric_g22/synth/fabric.v \
	  RESET_X_PLUSARGS="+test=config_readback +period_ns=0.908"

# ==========================================================================
# Sign-off
# ==========================================================================

# The project's own checks of what the sign-off command does not measure
include signoff/checks.mk
include signoff/checks_g21.mk
include signoff/checks_g22.mk

# Release 2.2 from a clean checkout: the 2.0 tile laid out again and its
# DEF compared with release 2.0's, its sign-off beside the 2.2 fabric's
# layout, the fabric's sign-off, which reads the tile's run, the own checks
# at 0.908 ns and the 2.2 hand-off views. Every step runs even when one
# before it fails, so one run gives every failure; the target fails if any
# did. SIGNOFF_FLAGS passes options to every sign-off run, such as --release
# for the release bars or --record to renew runs/signoff.csv.
SIGNOFF_FLAGS  ?=
SIGNOFF_FAILED := $(abspath $(shell readlink -f build))/signoff.failed

.PHONY: signoff check-released22
signoff:
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) eco12-sources || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 1 g11-tile || touch $(SIGNOFF_FAILED)
	$(MAKE) check-released22 || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 2 --output-sync=recurse signoff-tile20-run g22-fabric || touch $(SIGNOFF_FAILED)
	signoff run signoff/fabric_g22.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks-g22 || touch $(SIGNOFF_FAILED)
	$(MAKE) handoff22 || touch $(SIGNOFF_FAILED)
	@! test -e $(SIGNOFF_FAILED) || { echo "make signoff: a step failed, see above"; exit 1; }

# The 2.0 tile, rebuilt, against its recorded DEF checksum
check-released22:
	cd build && md5sum -c $(CURDIR)/g22/released.md5

# ==========================================================================
# Earlier releases
# ==========================================================================

# Releases 1.0 to 2.1 were built from the sources as they stood before the
# mend of release 2.2 to the input framing and the output valid. The targets
# below reproduce them, with their recorded checksums, at commit ebbd8ee
# (release 2.1, whose own target was make signoff there). On the sources
# here they take the mended RTL.

.PHONY: signoff-released-layouts signoff-tile20 signoff-tile20-run check-released20 check-released21

# Release 2.0 alone, as it was released: the layouts of releases 1.0 to 1.2
# against their checksums, both 2.0 levels with their sign-off, the own
# checks on them and the 2.0 hand-off views
.PHONY: signoff-20
signoff-20:
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) eco12-sources || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 2 --output-sync=recurse signoff-released-layouts signoff-tile20 || touch $(SIGNOFF_FAILED)
	$(MAKE) check-released20 || touch $(SIGNOFF_FAILED)
	signoff run signoff/fabric_g11.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks-g11 || touch $(SIGNOFF_FAILED)
	$(MAKE) handoff20 || touch $(SIGNOFF_FAILED)
	@! test -e $(SIGNOFF_FAILED) || { echo "make signoff-20: a step failed, see above"; exit 1; }

# The layouts of releases 1.0, 1.1 and 1.2, one step at a time
signoff-released-layouts:
	$(MAKE) -j 1 LEVEL=tile layout || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 1 fabric-layout || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 1 eco-layout || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 1 eco12-fabric || touch $(SIGNOFF_FAILED)

# The 2.0 tile's layout, then its sign-off beside the 2.0 fabric's layout
signoff-tile20:
	$(MAKE) -j 1 g11-tile || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 2 --output-sync=recurse signoff-tile20-run g11-fabric || touch $(SIGNOFF_FAILED)

signoff-tile20-run:
	signoff run signoff/tile_g11.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)

# Releases 1.0 to 1.2, rebuilt, against their recorded DEF checksums
check-released20:
	cd build && md5sum -c $(CURDIR)/g11/released.md5

# Releases 1.0 to 2.0, rebuilt, against their recorded DEF checksums
check-released21:
	cd build && md5sum -c $(CURDIR)/g21/released.md5

# Release 1.2 alone, from a clean checkout: the layouts of releases 1.0 and 1.1
# that it starts from, compared with their recorded checksums, the sign-off
# of the release 1.1 tile beside the release 1.0 fabric's layout, the
# release 1.2 fabric's ECO and its sign-off, which reads the tile's run, the
# own checks on release 1.2 and its hand-off views. Every step runs even when one before it fails, so one run gives
# every failure; the target fails if any did. SIGNOFF_FLAGS passes options
# to every sign-off run, such as --release for the release bars or --record
# to renew runs/signoff.csv.
.PHONY: signoff-12 signoff-11 signoff-released signoff-eco check-released12 signoff-fabric10 signoff-tile11
signoff-12:
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) LEVEL=tile layout || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 2 --output-sync=recurse signoff-fabric10 signoff-tile11 || touch $(SIGNOFF_FAILED)
	$(MAKE) eco-layout || touch $(SIGNOFF_FAILED)
	$(MAKE) check-released12 || touch $(SIGNOFF_FAILED)
	$(MAKE) eco12-fabric || touch $(SIGNOFF_FAILED)
	signoff run signoff/fabric_eco12.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks-eco12 || touch $(SIGNOFF_FAILED)
	$(MAKE) handoff12 || touch $(SIGNOFF_FAILED)
	@! test -e $(SIGNOFF_FAILED) || { echo "make signoff-12: a step failed, see above"; exit 1; }

# Side by side: the release 1.0 fabric's layout, and the release 1.1 tile's
# ECO with its sign-off, which the release 1.2 fabric's sign-off reads. Each
# layout runs its flow's steps one at a time, since the flow is given several
# steps at once and would start them together.
signoff-fabric10:
	$(MAKE) -j 1 fabric-layout || touch $(SIGNOFF_FAILED)

signoff-tile11:
	$(MAKE) -j 1 eco-tile || touch $(SIGNOFF_FAILED)
	signoff run signoff/tile_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)

# Releases 1.0 and 1.1: both levels of release 1.0 to GDS and the sign-off
# command on each, the tile first, since the fabric's check of the levels
# reads its run. From the released layouts, two branches then go side by
# side: the released fabric's sign-off and own checks, and the ECO of
# release 1.1 with its sign-off, reach check and own checks. The hand-off
# views of both releases come last.
signoff-11:
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) LEVEL=tile layout || touch $(SIGNOFF_FAILED)
	signoff run signoff/tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) fabric-layout || touch $(SIGNOFF_FAILED)
	$(MAKE) -j 2 --output-sync=recurse signoff-released signoff-eco || touch $(SIGNOFF_FAILED)
	$(MAKE) handoff || touch $(SIGNOFF_FAILED)
	@! test -e $(SIGNOFF_FAILED) || { echo "make signoff-11: a step failed, see above"; exit 1; }

signoff-released:
	signoff run signoff/fabric.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) check-released || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks || touch $(SIGNOFF_FAILED)

signoff-eco:
	$(MAKE) eco-layout || touch $(SIGNOFF_FAILED)
	signoff run signoff/tile_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	signoff run signoff/fabric_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) eco-model || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks-eco || touch $(SIGNOFF_FAILED)

# The released layouts that the ECO starts from must be those of release
# 1.0, byte for byte.
.PHONY: check-released
check-released:
	cd build && md5sum -c $(CURDIR)/eco/released.md5

# Release 1.2 starts from the layouts of releases 1.0 and 1.1.
check-released12:
	cd build && md5sum -c $(CURDIR)/eco12/released.md5

# ==========================================================================
# Hand-off views
# ==========================================================================

# Every view of both levels of a release in one folder, as the layout steps
# wrote them, with a manifest of checksums and the commit: release 1.0 in
# build/handoff and release 1.1 in build/handoff_eco. The SDC files are the
# committed constraints of function and shift mode, which sign-off timed,
# written out resolved on the routed block.
HANDOFF_FROM  ?= $(abspath $(BUILD)/..)
HANDOFF       ?= $(HANDOFF_FROM)/handoff
HANDOFF_ECO   ?= $(HANDOFF_FROM)/handoff_eco
HANDOFF_VIEWS := .gds .lef .v _func.sdc _shift.sdc \
                 $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef)

# $(call hand_off,level,build folder,views stamp,GDS stamp,hand-off folder)
define hand_off
	test $(HANDOFF_FROM)/$(2)/$(3) -nt $(HANDOFF_FROM)/$(2)/$(4) || \
	  { echo "handoff: the views of $(2) are missing or older than its GDS"; exit 1; }
	mkdir -p $(5)/$(1)
	cp $(addprefix $(HANDOFF_FROM)/$(2)/views/$(1),$(HANDOFF_VIEWS)) $(5)/$(1)/
endef

# The tile's abstract must be the one that the fabric was laid out with.
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_ECO)
	$(call hand_off,tile,tile,views.done,gds.done,$(HANDOFF))
	$(call hand_off,fabric,fabric,fabric_views.done,fabric_gds.done,$(HANDOFF))
	cmp -s $(HANDOFF)/tile/tile.lef $(HANDOFF_FROM)/fabric/tile_views/tile.lef || \
	  { echo "handoff: the fabric was laid out with another tile abstract"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --release 1.0
	$(call hand_off,tile,tile_eco,views.done,gds.done,$(HANDOFF_ECO))
	$(call hand_off,fabric,fabric_eco,fabric_views.done,fabric_gds.done,$(HANDOFF_ECO))
	cmp -s $(HANDOFF_ECO)/tile/tile.lef $(HANDOFF)/tile/tile.lef || \
	  { echo "handoff: the ECO tile's abstract differs from the released one"; exit 1; }
	cmp -s $(HANDOFF_ECO)/tile/tile.lef $(HANDOFF_FROM)/fabric_eco/tile_views/tile.lef || \
	  { echo "handoff: the ECO fabric has another tile abstract"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_ECO) --release 1.1

# $(call hand_off_release,tile build folder,fabric build folder,fabric views stamp,hand-off folder,release)
#   Both levels of a release whose fabric was laid out with that tile's
#   abstract
define hand_off_release
	rm -rf $(4)
	$(call hand_off,tile,$(1),views.done,gds.done,$(4))
	$(call hand_off,fabric,$(2),$(3),fabric_gds.done,$(4))
	cmp -s $(4)/tile/tile.lef $(HANDOFF_FROM)/$(2)/tile_views/tile.lef || \
	  { echo "handoff: the release $(5) fabric has another tile abstract"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py $(4) --release $(5)
endef

# Release 1.2: the release 1.1 tile and the release 1.2 fabric
HANDOFF_ECO12 ?= $(HANDOFF_FROM)/handoff_eco12

.PHONY: handoff12
handoff12:
	$(call hand_off_release,tile_eco,fabric_eco12,eco12_views.done,$(HANDOFF_ECO12),1.2)

# Release 2.0: both levels of the 1.1 GHz speed grade
HANDOFF_G11 ?= $(HANDOFF_FROM)/handoff_g11

.PHONY: handoff20
handoff20:
	$(call hand_off_release,tile_g11,fabric_g11,fabric_views.done,$(HANDOFF_G11),2.0)

# Release 2.1: the 2.0 tile and the 2.1 fabric
HANDOFF_G21 ?= $(HANDOFF_FROM)/handoff_g21

.PHONY: handoff21
handoff21:
	$(call hand_off_release,tile_g11,fabric_g21,fabric_views.done,$(HANDOFF_G21),2.1)

# Release 2.2: the 2.0 tile and the 2.2 fabric
HANDOFF_G22 ?= $(HANDOFF_FROM)/handoff_g22

.PHONY: handoff22
handoff22:
	$(call hand_off_release,tile_g11,fabric_g22,fabric_views.done,$(HANDOFF_G22),2.2)
