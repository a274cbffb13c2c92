# ==========================================================================
# tools.mk: tool commands and how each flow step calls them
# ==========================================================================

# The including Makefile sets LEVEL, BUILD, CONFIG, THREADS and the design's
# settings (DESIGN_NAME, VERILOG_FILES, SDC_FILE) from CONFIG.

# ==========================================================================
# Programs
# ==========================================================================

SYNTH_EXE  := gatesyn
LAYOUT_EXE := $(shell command -v laypnr)
EQUIV_EXE  := eqcheck
VIEW_EXE   := openroad
PYTHON     ?= python3
FLOW_HOME  ?= /opt/orfs/flow

# A Tcl session of laypnr on a saved database, for the layout scripts that
# read one and write figures
LAYOUT_SESSION = $(LAYOUT_EXE) -exit

# ==========================================================================
# Flow variables
# ==========================================================================

# The platform's values as the layout flow sees them, for the steps that run
# outside it (synthesis, equivalence, the floorplan script and its check)
FLOW_VARIABLES := DESIGN_NAME VERILOG_FILES SDC_FILE PLATFORM_DIR LIB_FILES   \
                  DONT_USE_CELLS TECH_LEF SC_LEF ADDITIONAL_LEFS              \
                  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT                     \
                  MIN_BUF_CELL_AND_PORTS RESULTS_DIR REPORTS_DIR LOG_DIR

# $(call write_flow_variables,file[,variables])
define write_flow_variables
	$(LAYOUT_FLOW) $(addprefix print-,$(or $(2),$(FLOW_VARIABLES))) \
	  | sed -n "s/^\([A-Z_0-9]*\): *\(.*\)$$/\1='\2'/p" > $(1).new
	test $$(wc -l < $(1).new) -eq $(words $(or $(2),$(FLOW_VARIABLES)))
	mv $(1).new $(1)
endef

# The libraries of each timing corner, for the views
CORNER_VARIABLES := SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES

# Runs a command with those values in its environment
WITH_FLOW = set -a && . $(BUILD)/flow.env && set +a && export NUM_CORES=$(THREADS) &&

# ==========================================================================
# Synthesis
# ==========================================================================

# An SDC command that fails or names nothing is only a warning of gatesyn.
SYNTH_FATAL := \[SDC-[0-9]+\]

# $(call run_synthesis,folder)
#   gatesyn's layout estimate times through arcs that set_disable_timing cuts
#   on single instances, so the loops of the bypass cells made every port path
#   look 400 ps late. It reads a copy of those cells without the arcs first,
#   and maps no other logic to them.
#   A level without such cells (the fabric) gets no copy.
define run_synthesis
	rm -rf $(1) && mkdir -p $(1)
	$(if $(strip $(LOOP_BREAK_ARCS)),$(WITH_FLOW) $(PYTHON) tools/cut_arcs.py --out $(1)/loop_break.lib \
	  $(foreach arc,$(LOOP_BREAK_ARCS),--arc $(arc)) $$LIB_FILES > $(1)/loop_break.log)
	$(WITH_FLOW) $(SYNTH_EXE) --run-record $(1)/run.json tools/synth.tcl $(1) \
	  $(if $(strip $(LOOP_BREAK_ARCS)),$(1)/loop_break.lib $(foreach arc,$(LOOP_BREAK_ARCS),$(firstword $(subst :, ,$(arc))))) \
	  > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	! grep -E '$(SYNTH_FATAL)' $(1)/synth.log || { echo "$(1)/synth.log: the constraints fail"; exit 1; }
endef

# ==========================================================================
# Layout
# ==========================================================================

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile                   \
                DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD) FLOW_VARIANT=base     \
                NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE)                  \
                LAYOUT_TOOL_TCL=$(abspath tools/layout.tcl)                      \
                LAYOUT_ROUTE_TCL=$(abspath tools/route.tcl) $(LAYOUT_TREE_ARGS)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. A
# level's CTS_SKEW_LIMIT (ps) becomes that bound.
LAYOUT_TREE_ARGS = $(if $(CTS_SKEW_LIMIT),CTS_ARGS='$(strip $(CTS_ARGS)) -max_skew $(CTS_SKEW_LIMIT)')

# A constraint that names nothing is only a warning of the timer, so the logs
# of each stage are searched for it. The hooks check the rest.
LAYOUT_FATAL := \[WARNING STA-[0-9]+\] .* not found

# $(call run_layout,log,targets)
define run_layout
	test -x "$(LAYOUT_EXE)" || { echo "laypnr is not on the PATH"; exit 1; }
	$(LAYOUT_FLOW) $(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }
	! grep -E '$(LAYOUT_FATAL)' $(1) || { echo "$(1): a constraint names nothing"; exit 1; }
endef

# The stages are run by their do- targets, which skip the flow's own date
# checks, so the stamps of the calling Makefile alone decide what is redone.
# The first step copies SYNTH_NETLIST_FILES into the flow.
FLOORPLAN_STEPS := do-yosys do-1_synth do-floorplan
PLACE_STEPS     := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
CTS_STEPS       := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
                   do-4_1_cts do-4_cts
ROUTE_STEPS     := do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_STEPS     := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
GDS_STEPS       := do-gds

# ==========================================================================
# Views
# ==========================================================================

# A level's constraints of each mode. A speed grade names its own copy of a
# mode's file as VIEWS_SDC_mode.
views_mode_sdc = $(abspath $(or $(VIEWS_SDC_$(1)),constraints/$(LEVEL)_$(1).sdc))

# $(call run_views,corner,folder)
#   Each corner's timing view is written in a session of its own, since with
#   several corners loaded every view gets the slow clock-to-output.
define run_views
	set -a && . $(BUILD)/corners.env && set +a && $(WITH_FLOW) \
	  VIEW_CORNER=$(1) VIEWS_DIR=$(2) SCAN_EN_FREE=1 \
	  TILE_FUNC_SDC=$(call views_mode_sdc,func) \
	  $(LAYOUT_EXE) -exit flow/$(LEVEL)/views.tcl > $(2)/$(1).log 2>&1 \
	  || { tail -20 $(2)/$(1).log; exit 1; }
	! grep -E '$(LAYOUT_FATAL)' $(2)/$(1).log || { echo "$(2)/$(1).log: a constraint names nothing"; exit 1; }
endef

# $(call run_mode_sdc,mode,folder)
#   One mode's constraints, resolved on the routed block, for the hand-off
define run_mode_sdc
	set -a && . $(BUILD)/corners.env && set +a && $(WITH_FLOW) \
	  MODE_SDC=$(call views_mode_sdc,$(1)) MODE_SDC_OUT=$(2)/$(DESIGN_NAME)_$(1).sdc \
	  $(LAYOUT_EXE) -exit flow/mode_sdc.tcl > $(2)/sdc_$(1).log 2>&1 \
	  || { tail -20 $(2)/sdc_$(1).log; exit 1; }
	! grep -E '$(LAYOUT_FATAL)' $(2)/sdc_$(1).log || { echo "$(2)/sdc_$(1).log: a constraint names nothing"; exit 1; }
endef

# ==========================================================================
# Equivalence
# ==========================================================================

# $(call run_equivalence,netlist,folder)
#   The scan outputs come off the reference and off a copy of the netlist,
#   since stitched chains drive them, and scan_en is held at 0. The copy also
#   loses the tap cells, which have no function. eqcheck refuses paths
#   through links and inputs in its working folder, so it runs in the real
#   folder with the inputs one folder below.
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(WITH_FLOW) $(SYNTH_EXE) ref --top $(DESIGN_NAME) \
	  $$(for lib in $$LIB_FILES; do printf -- '--lib %s ' $$lib; done) \
	  --remove-port scan_out -o $(2)/in/reference.v $(VERILOG_FILES) \
	  > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/wire$$1 scan_out;/; s/^\s*TAPCELL\w*\s+\S+\s*\(\);\n//mg' \
	  $(1) > $(2)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(2)/in/stages
	$(WITH_FLOW) printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$$(echo $$LIB_FILES | sed 's/ \+/, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['fabric_clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 600" > $(2)/job.yaml
	cd $(2) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -30 equivalence.log; exit 1; }
	tail -3 $(2)/equivalence.log
endef

# ==========================================================================
# Pictures
# ==========================================================================

# laypnr draws none, so OpenROAD reads the DEF that it wrote.
# $(call run_picture,def,png)
define run_picture
	$(WITH_FLOW) DEF_FILE=$(1) IMAGE_FILE=$(2) QT_QPA_PLATFORM=offscreen \
	  $(VIEW_EXE) -no_init -no_splash -exit flow/$(LEVEL)/picture.tcl \
	  > $(2:.png=.log) 2>&1 || { tail -20 $(2:.png=.log); exit 1; }
endef
