# ==========================================================================
# eco12.mk: release 1.2, the input stream ECO of the fabric
# ==========================================================================

# Releases 1.0 and 1.1 keep their sources. make copies the release 1.1
# sources that eco-sources wrote, applies the patches of eco12/ to that
# second copy, and the 1.2 fabric's synthesis, benches and layout read it.

ECO12_SOURCES := $(ECO_BUILD)/eco12
ECO12_PATCHES := $(sort $(wildcard eco12/*.patch))

.PHONY: eco12-sources eco12-synth eco12-fabric

# ==========================================================================
# Patched sources
# ==========================================================================

eco12-sources: $(ECO12_SOURCES).done

$(ECO12_SOURCES).inputs: $(ECO_SOURCES).done FORCE
	$(call hash_inputs,$(ECO_SOURCES).inputs $(ECO12_PATCHES))

$(ECO12_SOURCES).done: $(ECO12_SOURCES).inputs
	rm -rf $(ECO12_SOURCES) && mkdir -p $(ECO12_SOURCES)
	cp -r $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) $(ECO12_SOURCES)/
	for patch in $(ECO12_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -r - -d $(ECO12_SOURCES) < $$patch || \
	    { echo "eco12: $$patch does not apply"; exit 1; }; \
	done
	touch $@

eco12-synth:
	$(MAKE) LEVEL=fabric VARIANT=eco12 synth

# The release 1.1 fabric first, since the ECO starts from its layout
eco12-fabric: eco-fabric eco12-sources
	$(MAKE) LEVEL=fabric VARIANT=eco12 eco12-views

ifeq ($(VARIANT),eco12)
ifeq ($(LEVEL),fabric)

include tools/eco12.mk

ECO12_WORK := $(BUILD)/eco

# The register whose next state the fill limit decides
ECO12_ENDPOINT := u_stream_input.s_axis_tready$$_DFF_P_/D

$(BUILD)/synth.inputs: $(ECO12_SOURCES).done

# ==========================================================================
# Netlist patch
# ==========================================================================

# The released and the patched RTL's syntheses are compared by simulation,
# and the patched cone is copied into the routed netlist down to the nets
# that it already has. Scan rewires the chains' ports in the layout.
RELEASED_SYNTH := $(abspath $(BUILD)/../fabric/synth/$(DESIGN_NAME).v)

$(BUILD)/patch.inputs: $(BUILD)/synth.done $(BUILD)/tile_views.done FORCE
	$(call hash_inputs,$(SYNTH_NETLIST_FILES) $(RELEASED_SYNTH) $(RELEASED_RESULTS)/6_final.v \
	  $(TILE_VIEWS)/tile_slow.lib scripts/eco_function_patch.py)

$(BUILD)/patch.done: $(BUILD)/patch.inputs
	rm -rf $(ECO12_WORK) && mkdir -p $(ECO12_WORK)
	$(WITH_FLOW) $(PYTHON) scripts/eco_function_patch.py --before $(RELEASED_SYNTH) \
	  --after $(SYNTH_NETLIST_FILES) --routed $(RELEASED_RESULTS)/6_final.v \
	  --liberty $$LIB_FILES --macro-lib $(TILE_VIEWS)/tile_slow.lib --hold scan_en=0 \
	  --ignore 'scan_out*' --ignore '*/scan_in:*' --expect '$(ECO12_ENDPOINT)' \
	  --out $(ECO12_WORK)/patch.tsv | tee $(ECO12_WORK)/patch.log
	touch $@

# ==========================================================================
# Layout
# ==========================================================================

# The patch on the routed release 1.1 fabric, the changed nets routed with
# every other net held, and the flow's final report on the result
$(BUILD)/fabric_final.inputs: $(BUILD)/patch.done FORCE
	$(call hash_inputs,$(ECO12_WORK)/patch.tsv $(RELEASED_RESULTS)/6_final.odb $(wildcard flow/eco12/*.tcl) \
	  flow/eco/route_changed.tcl flow/eco/database.tcl scripts/eco_splice.py scripts/check_eco_wiring.py \
	  $(SDC_FILE) $(BUILD)/flow.env)

$(BUILD)/fabric_final.done: $(BUILD)/fabric_final.inputs
	rm -rf $(RESULTS) $(REPORTS) && mkdir -p $(RESULTS) $(REPORTS)
	$(call write_flow_variables,$(BUILD)/corners.env,$(CORNER_VARIABLES))
	$(call write_flow_variables,$(BUILD)/eco12.env,FILL_CELLS)
	$(call run_eco12_step,flow/eco12/patch.tcl,$(ECO12_WORK))
	cat $(ECO12_WORK)/placement.txt
	$(call run_eco12_step,flow/eco/route_changed.tcl,$(ECO12_WORK))
	$(PYTHON) scripts/eco_splice.py --base $(ECO12_WORK)/reconnected.def --routed $(ECO12_WORK)/routed.def \
	  --nets $(ECO12_WORK)/routed_nets.txt --out $(ECO12_WORK)/spliced.def
	$(call run_eco12_step,flow/eco/database.tcl,$(ECO12_WORK))
	$(call run_eco12_step,flow/eco12/constraints.tcl,$(ECO12_WORK))
	$(call run_layout,$(BUILD)/final.log,do-6_final.sdc do-6_report)
	$(call record_run,final)
	$(call run_eco12_step,flow/eco12/hold.tcl,$(ECO12_WORK),HOLD_SIDE=before HOLD_RESULTS=$(RELEASED_RESULTS))
	mv $(ECO12_WORK)/hold.log $(ECO12_WORK)/hold_before.log
	$(call run_eco12_step,flow/eco12/hold.tcl,$(ECO12_WORK),HOLD_SIDE=after HOLD_RESULTS=$(RESULTS))
	paste $(ECO12_WORK)/hold_before.txt $(ECO12_WORK)/hold_after.txt
	$(PYTHON) scripts/check_eco_wiring.py --released $(RELEASED_RESULTS)/6_final.def \
	  --eco $(RESULTS)/6_final.def --nets $(ECO12_WORK)/changed_nets.txt \
	  --removed $(ECO12_WORK)/removed_nets.txt --out $(ECO12_WORK)/wiring.txt
	touch $@

$(BUILD)/fabric_gds.done: $(BUILD)/tile_views.done

# ==========================================================================
# Views
# ==========================================================================

# As the released fabric's views, with the release 1.2 function-mode
# constraints
.PHONY: eco12-views
eco12-views: $(BUILD)/eco12_views.done $(BUILD)/fabric_routing.png $(BUILD)/eco12_patch.png

$(BUILD)/eco12_views.done: $(BUILD)/fabric_gds.done flow/fabric/views.tcl flow/mode_sdc.tcl $(SDC_FILE) \
                           constraints/fabric_shift.sdc
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(call write_flow_variables,$(BUILD)/corners.env,$(CORNER_VARIABLES))
	$(call run_eco12_views,slow,$(VIEWS),$(SDC_FILE))
	$(call run_eco12_views,fast,$(VIEWS),$(SDC_FILE))
	$(call run_eco12_views,typical,$(VIEWS),$(SDC_FILE))
	$(call run_eco12_mode_sdc,func,$(VIEWS),$(SDC_FILE))
	$(call run_eco12_mode_sdc,shift,$(VIEWS),$(abspath constraints/fabric_shift.sdc))
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN_NAME).v
	sed -i -e '1i # $(VIEW_HEADER)' -e '1{/generated-by:/d}' $(VIEWS)/$(DESIGN_NAME).lef
	sed -i -e '1i /* $(VIEW_HEADER) */' -e '1{/generated-by:/d}' $(VIEWS)/$(DESIGN_NAME)_*.lib
	ls -l $(VIEWS)
	touch $@

$(BUILD)/fabric_routing.png: $(BUILD)/fabric_final.done flow/fabric/picture.tcl
	$(call run_picture,$(RESULTS)/6_final.def,$@)

# The new cells with the changed nets' wiring alone
$(BUILD)/eco12_patch.png: $(BUILD)/fabric_final.done flow/eco12/picture.tcl
	$(WITH_FLOW) CHANGED_NETS=$(ECO12_WORK)/changed_nets.txt DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -no_splash -exit flow/eco12/picture.tcl \
	  > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }

endif
endif
