# ==========================================================================
# eco.mk: tool commands of the ECO stages
# ==========================================================================

# $(call run_eco_step,step,folder)
#   One step of flow/eco in a session of its own, reading and writing in
#   folder
define run_eco_step
	set -a && . $(BUILD)/corners.env && set +a && $(WITH_FLOW) ECO_WORK=$(2) RELEASED_RESULTS=$(RELEASED_RESULTS) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(LAYOUT_EXE) -exit flow/eco/$(1).tcl > $(2)/$(1).log 2>&1 \
	  || { tail -30 $(2)/$(1).log; exit 1; }
	! grep -E '$(LAYOUT_FATAL)' $(2)/$(1).log || { echo "$(2)/$(1).log: a constraint names nothing"; exit 1; }
endef
