# ==========================================================================
# eco12.mk: tool commands of the release 1.2 ECO stages
# ==========================================================================

# $(call run_eco12_step,script,folder[,environment])
#   One Tcl step in a session of its own, reading and writing in folder,
#   with the fill cells of the platform in its environment
define run_eco12_step
	set -a && . $(BUILD)/corners.env && . $(BUILD)/eco12.env && set +a && $(WITH_FLOW) \
	  ECO_WORK=$(2) RELEASED_RESULTS=$(RELEASED_RESULTS) SCAN_EN_FREE=1 $(3) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(LAYOUT_EXE) -exit $(1) > $(2)/$(basename $(notdir $(1))).log 2>&1 \
	  || { tail -30 $(2)/$(basename $(notdir $(1))).log; exit 1; }
	! grep -E '$(LAYOUT_FATAL)' $(2)/$(basename $(notdir $(1))).log || \
	  { echo "$(2)/$(basename $(notdir $(1))).log: a constraint names nothing"; exit 1; }
endef

# $(call run_eco12_views,corner,folder,sdc)
#   A corner's timing view, as run_views writes it, from the given
#   function-mode constraints
define run_eco12_views
	set -a && . $(BUILD)/corners.env && set +a && $(WITH_FLOW) \
	  VIEW_CORNER=$(1) VIEWS_DIR=$(2) SCAN_EN_FREE=1 TILE_FUNC_SDC=$(3) \
	  $(LAYOUT_EXE) -exit flow/$(LEVEL)/views.tcl > $(2)/$(1).log 2>&1 \
	  || { tail -20 $(2)/$(1).log; exit 1; }
	! grep -E '$(LAYOUT_FATAL)' $(2)/$(1).log || { echo "$(2)/$(1).log: a constraint names nothing"; exit 1; }
endef

# $(call run_eco12_mode_sdc,mode,folder,sdc)
define run_eco12_mode_sdc
	set -a && . $(BUILD)/corners.env && set +a && $(WITH_FLOW) \
	  MODE_SDC=$(3) MODE_SDC_OUT=$(2)/$(DESIGN_NAME)_$(1).sdc \
	  $(LAYOUT_EXE) -exit flow/mode_sdc.tcl > $(2)/sdc_$(1).log 2>&1 \
	  || { tail -20 $(2)/sdc_$(1).log; exit 1; }
	! grep -E '$(LAYOUT_FATAL)' $(2)/sdc_$(1).log || { echo "$(2)/sdc_$(1).log: a constraint names nothing"; exit 1; }
endef
