# ==========================================================================
# checks.mk: the project's own checks beside the sign-off command
# ==========================================================================

# Each check writes its figures to build/checks/NAME.txt as key value lines.

include tools/checks.mk

CHECKS_ROOT := $(abspath $(shell readlink -f build))
CHECKS_OUT  := $(CHECKS_ROOT)/checks

.PHONY: own-checks own-checks-eco own-checks-eco12 own-checks-g11 check-hold-area check-slvt check-utilization \
        check-ir check-clock check-flat-timing check-scan check-reset-x check-latency

# ==========================================================================
# Inputs
# ==========================================================================

# Layouts
TILE_RESULTS_DIR   ?= $(CHECKS_ROOT)/tile/results/asap7/tile/base
FABRIC_RESULTS_DIR ?= $(CHECKS_ROOT)/fabric/results/asap7/fabric/base
CHECK_TILE_DEF     ?= $(TILE_RESULTS_DIR)/6_final.def
CHECK_FABRIC_DEF   ?= $(FABRIC_RESULTS_DIR)/6_final.def

# The tile's abstract that the fabric was laid out with
CHECK_TILE_LEF ?= $(CHECKS_ROOT)/fabric/tile_views/tile.lef

# Sign-off runs of both levels: netlists, parasitics, reports and bench logs
TILE_SIGNOFF_DIR   ?= $(CHECKS_ROOT)/signoff/tile
FABRIC_SIGNOFF_DIR ?= $(CHECKS_ROOT)/signoff/fabric

# Netlists of the scan simulation
CHECK_TILE_NETLIST   ?= $(TILE_RESULTS_DIR)/6_final.v
CHECK_FABRIC_NETLIST ?= $(FABRIC_RESULTS_DIR)/6_final.v

# Synthesized netlists of the four-state reset simulation
CHECK_TILE_SYNTH_NETLIST   ?= $(CHECKS_ROOT)/tile/synth/tile.v
CHECK_FABRIC_SYNTH_NETLIST ?= $(CHECKS_ROOT)/fabric/synth/fabric.v

# The workload run's log, from the sign-off run, one of its variants, or CI.
# The ECOs' sign-off runs are left out, since they are no runs of the
# released fabric.
CHECK_LATENCY_LOGS ?= $(FABRIC_SIGNOFF_DIR)/bench/run.test=workload.log \
                      $(filter-out %_eco/bench/run.test=workload.log %_eco12/bench/run.test=workload.log, \
                        $(wildcard $(CHECKS_ROOT)/signoff/fabric*/bench/run.test=workload.log)) \
                      $(CHECKS_ROOT)/ci/fabric/bench/run.test=workload.log

# The design, with its RTL and bench, and the bench's case folder
CHECK_DESIGN ?= design.json
CHECK_CASES  ?= tests/cases

# Kit views, set when used, since FLOW_HOME may come from a later include
KIT_DIR       = $(FLOW_HOME)/platforms/asap7
KIT_LEF       = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_liberty   = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
                  $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_*.lib*)))
SLOW_LIBERTY  = $(call kit_liberty,SS)
FAST_LIBERTY  = $(call kit_liberty,FF)

# ==========================================================================
# Layout figures
# ==========================================================================

LAYOUT_DEFS  = --def tile=$(CHECK_TILE_DEF) --def fabric=$(CHECK_FABRIC_DEF) \
               --lef $(KIT_LEF) $(CHECK_TILE_LEF)

check-hold-area:
	$(PYTHON) scripts/check_hold_area.py $(LAYOUT_DEFS) --limit 8 --out $(CHECKS_OUT)/hold-area.txt

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(LAYOUT_DEFS) --limit 25 --out $(CHECKS_OUT)/slvt.txt

check-utilization:
	$(PYTHON) scripts/check_utilization.py --tile-def $(CHECK_TILE_DEF) --fabric-def $(CHECK_FABRIC_DEF) \
	  --lef $(KIT_LEF) $(CHECK_TILE_LEF) --target 52 --tolerance 2 --columns 4 --rows 2 --max-channel 10 \
	  --out $(CHECKS_OUT)/utilization.txt

# More options of the script, such as --period fabric_clk=0.908, the
# workload's period that both sign-off reports must state
IR_OPTIONS ?=

check-ir:
	$(PYTHON) scripts/check_ir.py --tile-report $(TILE_SIGNOFF_DIR)/report.json \
	  --fabric-report $(FABRIC_SIGNOFF_DIR)/report.json \
	  --tile-def $(CHECK_TILE_DEF) --fabric-def $(CHECK_FABRIC_DEF) --scale 1.25 --limit 3 \
	  --tile-budget 1.0 --fabric-budget 1.4 $(IR_OPTIONS) --out $(CHECKS_OUT)/ir.txt

# ==========================================================================
# Flat timing
# ==========================================================================

FLAT_LEVELS  = --timer "$(CHECK_TIMER)" --threads $(CHECK_THREADS) \
               --block-netlist $(TILE_SIGNOFF_DIR)/layout/final.v \
               --top-netlist $(FABRIC_SIGNOFF_DIR)/layout/final.v

# More options of the script, such as --pointer-skew-limit 300 and
# --crossing-limit 300, which bound the FIFO pointers' round trip
CHECK_FUNC_SDC ?= constraints/fabric_func.sdc
CLOCK_OPTIONS  ?=

check-clock:
	$(PYTHON) scripts/check_clock.py $(FLAT_LEVELS) --liberty $(SLOW_LIBERTY) \
	  --block-spef $(TILE_SIGNOFF_DIR)/parasitics/SS.spef --top-spef $(FABRIC_SIGNOFF_DIR)/parasitics/SS.spef \
	  --fast-liberty $(FAST_LIBERTY) --fast-block-spef $(TILE_SIGNOFF_DIR)/parasitics/FF.spef \
	  --fast-top-spef $(FABRIC_SIGNOFF_DIR)/parasitics/FF.spef --sdc $(CHECK_FUNC_SDC) \
	  --limit fabric_clk_insertion=600 --limit noc_clk_insertion=350 --limit fabric_clk_skew=100 \
	  $(CLOCK_OPTIONS) --work $(CHECKS_OUT)/clock --out $(CHECKS_OUT)/clock.txt

# More options of the script, such as --worst-endpoints 200 with
# --endpoint-table, which lists the worst endpoints
FLAT_TIMING_OPTIONS ?=

check-flat-timing:
	$(PYTHON) scripts/check_flat_timing.py $(FLAT_LEVELS) \
	  --slow-liberty $(SLOW_LIBERTY) --fast-liberty $(FAST_LIBERTY) \
	  --block-spef slow=$(TILE_SIGNOFF_DIR)/parasitics/SS.spef --block-spef fast=$(TILE_SIGNOFF_DIR)/parasitics/FF.spef \
	  --top-spef slow=$(FABRIC_SIGNOFF_DIR)/parasitics/SS.spef --top-spef fast=$(FABRIC_SIGNOFF_DIR)/parasitics/FF.spef \
	  --sdc func=$(CHECK_FUNC_SDC) --sdc shift=constraints/fabric_shift.sdc $(FLAT_TIMING_OPTIONS) \
	  --work $(CHECKS_OUT)/flat_timing --out $(CHECKS_OUT)/flat-timing.txt

# ==========================================================================
# Simulation
# ==========================================================================

# Both levels are shifted, the second even when the first fails, and the
# check fails if either does.
check-scan:
	rm -f $(CHECKS_OUT)/scan.txt
	status=0; \
	$(PYTHON) scripts/check_scan.py --prefix tile --netlist $(CHECK_TILE_NETLIST) --top tile --chains 4 \
	  --clock fabric_clk --liberty $(SLOW_LIBERTY) --simulator "$(SCAN_SIMULATOR)" \
	  --work $(CHECKS_OUT)/scan/tile --out $(CHECKS_OUT)/scan.txt || status=1; \
	$(PYTHON) scripts/check_scan.py --prefix fabric --netlist $(CHECK_FABRIC_NETLIST) $(CHECK_TILE_NETLIST) \
	  --top fabric --chains 16 --clock fabric_clk --clock noc_clk --hold fabric_rst_n=1 --hold noc_rst_n=1 \
	  --liberty $(SLOW_LIBERTY) --simulator "$(SCAN_SIMULATOR)" \
	  --work $(CHECKS_OUT)/scan/fabric --out $(CHECKS_OUT)/scan.txt || status=1; \
	exit $$status

# The RTL, and the synthesized netlists of both levels in its place
RESET_X_PLUSARGS ?= +test=config_readback
RESET_X_RUN       = $(PYTHON) scripts/check_reset_x.py --design $(CHECK_DESIGN) --cases $(CHECK_CASES) \
                      --monitor scripts/reset_x_monitor.sv --liberty $(SLOW_LIBERTY) \
                      --plusargs "$(RESET_X_PLUSARGS)" --simulator "$(RESET_X_SIMULATOR)" \
                      --out $(CHECKS_OUT)/reset-x.txt

check-reset-x:
	rm -f $(CHECKS_OUT)/reset-x.txt
	status=0; \
	$(RESET_X_RUN) --prefix rtl --work $(CHECKS_OUT)/reset_x/rtl || status=1; \
	$(RESET_X_RUN) --prefix netlist --netlist $(CHECK_TILE_SYNTH_NETLIST) $(CHECK_FABRIC_SYNTH_NETLIST) \
	  --work $(CHECKS_OUT)/reset_x/netlist || status=1; \
	exit $$status

# More options of the script, such as --ns-figure stream_latency_ns for a
# bench that measures the latency at row 0 and prints it in ns too, and
# --period 0.908 for logs that must run fabric_clk at that period
LATENCY_OPTIONS ?=

check-latency:
	$(PYTHON) scripts/check_latency.py --log $(CHECK_LATENCY_LOGS) --limit 8 $(LATENCY_OPTIONS) \
	  --out $(CHECKS_OUT)/latency.txt

# ==========================================================================
# Final netlists of both levels
# ==========================================================================

# The bench on the top's final netlist with the tile's in its eight places.
# Both netlists must come from one build. FINAL_NETLIST_PLUSARGS goes to
# every run, such as +period_ns=0.908.
FINAL_TILE_NETLIST      ?= $(CHECK_TILE_NETLIST)
FINAL_FABRIC_NETLIST    ?= $(CHECK_FABRIC_NETLIST)
FINAL_NETLIST_FRAMES    ?= $(CHECK_CASES)/identity/frames.hex
FINAL_NETLIST_LEAVE_OUT ?=
FINAL_NETLIST_PLUSARGS  ?=

.PHONY: check-final-netlist
check-final-netlist:
	$(PYTHON) scripts/check_final_netlist.py --design $(CHECK_DESIGN) --cases $(CHECK_CASES) \
	  --netlist $(FINAL_FABRIC_NETLIST) --tile-netlist $(FINAL_TILE_NETLIST) --tiles 8 \
	  --monitor tb/final_netlist_monitor.sv --frames $(FINAL_NETLIST_FRAMES) --liberty $(SLOW_LIBERTY) \
	  --simulator "$(FINAL_NETLIST_SIMULATOR)" --random-start "$(FINAL_NETLIST_RANDOM_START)" \
	  --jobs $(FINAL_NETLIST_JOBS) --seeds 1 --repeat config_readback=2,3 --repeat workload=2,3 \
	  $(foreach test,$(FINAL_NETLIST_LEAVE_OUT),--leave-out $(test)) $(if $(FINAL_NETLIST_PLUSARGS),--plusargs "$(FINAL_NETLIST_PLUSARGS)") \
	  --work $(CHECKS_OUT)/final_netlist --out $(CHECKS_OUT)/final-netlist.txt

# The same bench with the kit's timed cell models, and delays written flat
# from the sign-off runs' netlists and parasitics: max delays of the slow
# corner, min delays of the fast one. The netlist runs start from unknown
# register contents.
KIT_VERILOG = $(or $(PLATFORM_DIR),$(KIT_DIR))/verilog/stdcell

# A bypassed route is not timed (Aizpute-eFPGA specification, section 4),
# and the random and sweep configurations bypass switch-box outputs. Routes
# through five bypasses miss the slow corner's period by up to 229 ps at
# 1.0 ns, and by some 92 ps more at 0.908 ns, so these two tests run at the
# fast corner alone.
TIMED_NETLIST_LEAVE_OUT ?= slow:random_configs slow:track_sweep

# More options of the script, such as --corners slow --tests config_readback
# --plusargs +period_ns=0.8, which shortens the fabric clock until it fails
TIMED_NETLIST_OPTIONS ?=

# With this option each run is judged against the RTL with the layout's
# crossing times at its corner instead of the zero-delay RTL: the two clocks
# set apart by the difference of their trees' mean arrivals, and each
# synchronizer bit delayed by the rest of its launch and capture times. The
# zero-delay RTL is still run and its matches counted. Releases 1.0 to 1.2
# are judged without it.
TIMED_CROSSING_REFERENCE := --crossing-reference tb/sync_cell_timed.sv

TIMED_NETLIST_RUN = $(PYTHON) scripts/check_timed_netlist.py $(FLAT_LEVELS) --design $(CHECK_DESIGN) --cases $(CHECK_CASES) \
  --slow-liberty $(SLOW_LIBERTY) --fast-liberty $(FAST_LIBERTY) \
  --slow-block-spef $(TILE_SIGNOFF_DIR)/parasitics/SS.spef --fast-block-spef $(TILE_SIGNOFF_DIR)/parasitics/FF.spef \
  --slow-top-spef $(FABRIC_SIGNOFF_DIR)/parasitics/SS.spef --fast-top-spef $(FABRIC_SIGNOFF_DIR)/parasitics/FF.spef \
  --sdc $(CHECK_FUNC_SDC) --kit-models $(KIT_VERILOG) --synchronizer sync_cell.stage1 \
  --monitor tb/final_netlist_monitor.sv --simulator "$(TIMED_NETLIST_SIMULATOR)" --messages $(TIMED_NETLIST_MESSAGES) \
  --rtl-simulator "$(FINAL_NETLIST_SIMULATOR)" --random-start "$(FINAL_NETLIST_RANDOM_START)" \
  $(foreach test,$(TIMED_NETLIST_LEAVE_OUT),--leave-out $(test)) $(TIMED_NETLIST_OPTIONS) \
  --jobs $(FINAL_NETLIST_JOBS) --work $(CHECKS_OUT)/timed_netlist --out $(CHECKS_OUT)/timed-netlist.txt

.PHONY: check-timed-netlist
check-timed-netlist:
	$(TIMED_NETLIST_RUN)

# The workload on the RTL at 32 noc_clk phases 25 ps apart, once as it is
# and once with a bench model of the synchronizer that delays its input by
# 125 ps, the input FIFO pointers' clock-to-output and wire time at SS in the
# released layout (110 to 126 ps). Each run must sustain the stream and keep
# the latency of the interface (Interface, 4.2).
STREAM_PHASE_DELAYS ?= 0 125

# More options of the script, such as --pointer-sweep 450:25, which runs
# the write and read pointers' delays apart on a bench that takes them,
# and --stream-monitor tb/stream_monitor.sv, which measures the latency
STREAM_PHASE_OPTIONS ?=
STREAM_PHASE_JOBS    ?= $(CHECK_THREADS)

STREAM_PHASE_RUN = $(PYTHON) scripts/check_stream_phase.py --cases $(CHECK_CASES) \
  --monitor tb/final_netlist_monitor.sv --synchronizer rtl/sync_cell.sv --model tb/sync_cell_delayed.sv \
  --liberty $(SLOW_LIBERTY) --simulator "$(FINAL_NETLIST_SIMULATOR)" --random-start "$(FINAL_NETLIST_RANDOM_START)" \
  $(foreach delay,$(STREAM_PHASE_DELAYS),--delay-ps $(delay)) --min-permille 995 --latency-limit 8 \
  $(STREAM_PHASE_OPTIONS) --jobs $(STREAM_PHASE_JOBS)

.PHONY: check-stream-phase check-stream-limit6
check-stream-phase:
	$(STREAM_PHASE_RUN) --design $(CHECK_DESIGN) --work $(CHECKS_OUT)/stream_phase --out $(CHECKS_OUT)/stream-phase.txt

# The same runs on a copy of the release 1.2 sources with the fill limit of
# 6 put back, where the check must fail on the input rate. The script also
# fails when the bench cannot run, so only exit status 1 with an input rate
# below 995 counts.
STREAM_LIMIT6_FROM    ?= $(CHECKS_ROOT)/eco12
STREAM_LIMIT6_SOURCES  = $(CHECKS_OUT)/stream_limit6/sources

check-stream-limit6:
	rm -rf $(STREAM_LIMIT6_SOURCES) && mkdir -p $(STREAM_LIMIT6_SOURCES)
	cp -r $(STREAM_LIMIT6_FROM)/rtl $(STREAM_LIMIT6_FROM)/tb $(STREAM_LIMIT6_SOURCES)/
	patch -R -p1 -s --no-backup-if-mismatch -r - -d $(STREAM_LIMIT6_SOURCES) < eco12/rtl.patch
	grep -q 'FILL_LIMIT *= 6;' $(STREAM_LIMIT6_SOURCES)/rtl/input_fifo.sv
	sed 's#build/eco12/#$(STREAM_LIMIT6_SOURCES)/#g' $(CHECK_DESIGN) > $(STREAM_LIMIT6_SOURCES)/design.json
	grep -q '$(STREAM_LIMIT6_SOURCES)/rtl/input_fifo.sv' $(STREAM_LIMIT6_SOURCES)/design.json
	status=0; \
	$(STREAM_PHASE_RUN) --design $(STREAM_LIMIT6_SOURCES)/design.json --work $(CHECKS_OUT)/stream_limit6 \
	  --out $(CHECKS_OUT)/stream-limit6.txt || status=$$?; \
	test $$status -eq 1 && awk '$$1 ~ /^worst_in_permille(_[0-9]+)?$$/ && $$2 < 995 { low = 1 } END { exit !low }' \
	  $(CHECKS_OUT)/stream-limit6.txt

# ==========================================================================
# All checks
# ==========================================================================

OWN_CHECKS := hold-area slvt utilization ir clock flat-timing scan reset-x latency stream-phase \
              final-netlist timed-netlist bump-current bump-grid

# The figures that each check's summary line quotes
HEADLINE_hold-area     := tile_hold_area_pct fabric_hold_area_pct
HEADLINE_slvt          := tile_slvt_pct fabric_slvt_pct
HEADLINE_utilization   := tile_utilization_pct channel_across_max_um channel_up_max_um
HEADLINE_ir            := VDD_peak_pct VSS_peak_pct
HEADLINE_clock         := fabric_clk_insertion_ps noc_clk_insertion_ps fabric_clk_skew_ps scan_en_settle_ps \
                          pointer_input_round_trip_skew_ps pointer_output_round_trip_skew_ps
HEADLINE_flat-timing   := slow_func_setup_wns_ps fast_func_hold_wns_ps slow_hop_slack_ps fast_hold_hop_slack_ps
HEADLINE_scan          := tile_status tile_chain_flops fabric_status fabric_chain_flops
HEADLINE_reset-x       := rtl_edges_unknown netlist_edges_unknown
HEADLINE_latency       := stream_latency_cycles stream_latency_ns
HEADLINE_stream-phase  := runs runs_failed worst_in_permille_0 worst_in_permille_125 worst_latency_cycles_125 \
                          worst_in_permille worst_out_permille worst_latency_ns worst_recovery_cycles
HEADLINE_stream-limit6 := runs runs_failed worst_in_permille
HEADLINE_final-netlist := runs runs_failed tests_left_out config_beats frames_read readback_rows_differing \
                          workload_stream_in_permille
HEADLINE_timed-netlist := runs runs_failed timing_violations left_out runs_matching_rtl \
                          runs_matching_crossing_reference slow_noc_phase_shift_ps fast_noc_phase_shift_ps
HEADLINE_bump-current  := VDD_least_mA VDD_most_mA VSS_least_mA VSS_most_mA notes_tables
HEADLINE_bump-grid     := straps_differing notes_table

# $(call own_check,name): runs check-NAME into its log and prints its line
define own_check
	rm -f $(CHECKS_OUT)/$(1).txt; \
	if $(MAKE) --no-print-directory check-$(1) > $(CHECKS_OUT)/$(1).log 2>&1; then verdict=PASS; \
	else verdict=FAIL; touch $(CHECKS_OUT)/own-checks.failed; fi; \
	figures=$$(awk '$(foreach key,$(HEADLINE_$(1)),$$1 == "$(key)" ||) $$1 ~ /reason$$/' \
	  $(CHECKS_OUT)/$(1).txt 2>/dev/null | tr '\n' ' ' || true); \
	printf '%-4s %-14s %s\n' $$verdict $(1) "$${figures:-no figures, see $(CHECKS_OUT)/$(1).log}"
endef

own-checks:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/own-checks.failed
	@$(foreach check,$(OWN_CHECKS),$(call own_check,$(check));)
	@! test -e $(CHECKS_OUT)/own-checks.failed

# ==========================================================================
# Release 1.1 ECO
# ==========================================================================

# The checks again, on the ECO's layouts, sign-off runs, tile synthesis
# and patched sources. The fabric's synthesis is the released one, and its
# ECO results folder holds copies of the released layout files. Any ECO_
# variable may name a released file instead, to try a check before the ECO
# is built. The integration notes give the released fabric's bump currents,
# so the ECO's are written but not compared with them.
ECO_CHECKS_OUT           ?= $(CHECKS_ROOT)/checks_eco
ECO_TILE_RESULTS_DIR     ?= $(CHECKS_ROOT)/tile_eco/results/asap7/tile/base
ECO_FABRIC_RESULTS_DIR   ?= $(CHECKS_ROOT)/fabric_eco/results/asap7/fabric/base
ECO_TILE_LEF             ?= $(CHECKS_ROOT)/fabric_eco/tile_views/tile.lef
ECO_TILE_SIGNOFF_DIR     ?= $(CHECKS_ROOT)/signoff/tile_eco
ECO_FABRIC_SIGNOFF_DIR   ?= $(CHECKS_ROOT)/signoff/fabric_eco
ECO_TILE_SYNTH_NETLIST   ?= $(CHECKS_ROOT)/tile_eco/synth/tile.v
ECO_FABRIC_SYNTH_NETLIST ?= $(CHECK_FABRIC_SYNTH_NETLIST)
ECO_LATENCY_LOGS         ?= $(ECO_FABRIC_SIGNOFF_DIR)/bench/run.test=workload.log
ECO_DESIGN               ?= designs/fabric_eco.json
ECO_CASES                ?= $(CHECKS_ROOT)/eco/tests/cases
ECO_FRAMES               ?= $(ECO_CASES)/identity/frames.hex

own-checks-eco:
	@$(MAKE) --no-print-directory own-checks \
	  CHECKS_OUT=$(ECO_CHECKS_OUT) \
	  TILE_RESULTS_DIR=$(ECO_TILE_RESULTS_DIR) \
	  FABRIC_RESULTS_DIR=$(ECO_FABRIC_RESULTS_DIR) \
	  CHECK_TILE_LEF=$(ECO_TILE_LEF) \
	  TILE_SIGNOFF_DIR=$(ECO_TILE_SIGNOFF_DIR) \
	  FABRIC_SIGNOFF_DIR=$(ECO_FABRIC_SIGNOFF_DIR) \
	  CHECK_TILE_SYNTH_NETLIST=$(ECO_TILE_SYNTH_NETLIST) \
	  CHECK_FABRIC_SYNTH_NETLIST=$(ECO_FABRIC_SYNTH_NETLIST) \
	  CHECK_LATENCY_LOGS="$(ECO_LATENCY_LOGS)" \
	  CHECK_DESIGN=$(ECO_DESIGN) \
	  CHECK_CASES=$(ECO_CASES) \
	  FINAL_NETLIST_FRAMES=$(ECO_FRAMES) \
	  BUMP_NOTES=

# ==========================================================================
# Release 1.2 ECO
# ==========================================================================

# The checks on the release 1.2 fabric with the release 1.1 tile: its
# layout, sign-off runs, synthesis, patched sources and constraints. The
# clock check also bounds the pointer crossings and their round-trip skew
# (Aizpute-eFPGA specification, section 5.1), and the stream check runs
# the pointer delay sweeps and is required to fail on the limit of 6.
ECO12_CHECKS_OUT  ?= $(CHECKS_ROOT)/checks_eco12
ECO12_RESULTS_DIR ?= $(CHECKS_ROOT)/fabric_eco12/results/asap7/fabric/base
ECO12_SIGNOFF_DIR ?= $(CHECKS_ROOT)/signoff/fabric_eco12
ECO12_CASES       ?= $(CHECKS_ROOT)/eco12/tests/cases

# The latency check reads the stream check's runs, whose monitor measures
# each beat at row 0, so it comes after them.
ECO12_OWN_CHECKS := hold-area slvt utilization ir clock flat-timing scan reset-x stream-phase latency \
                    stream-limit6 final-netlist timed-netlist bump-current bump-grid
ECO12_STREAM     := --stream-monitor tb/stream_monitor.sv --pointer-sweep 450:25 --walk-periods 797,803 \
                    --walk-delays 0/0,300/300,450/450,450/0,0/450 --burst-delays 0/0,300/300,450/450 \
                    --backpressure-delays 300/300,450/450 --recovery-limit 20

own-checks-eco12:
	@$(MAKE) --no-print-directory own-checks \
	  OWN_CHECKS="$(ECO12_OWN_CHECKS)" \
	  CHECKS_OUT=$(ECO12_CHECKS_OUT) \
	  TILE_RESULTS_DIR=$(ECO_TILE_RESULTS_DIR) \
	  FABRIC_RESULTS_DIR=$(ECO12_RESULTS_DIR) \
	  CHECK_TILE_LEF=$(CHECKS_ROOT)/fabric_eco12/tile_views/tile.lef \
	  TILE_SIGNOFF_DIR=$(ECO_TILE_SIGNOFF_DIR) \
	  FABRIC_SIGNOFF_DIR=$(ECO12_SIGNOFF_DIR) \
	  CHECK_TILE_SYNTH_NETLIST=$(ECO_TILE_SYNTH_NETLIST) \
	  CHECK_FABRIC_SYNTH_NETLIST=$(CHECKS_ROOT)/fabric_eco12/synth/fabric.v \
	  CHECK_LATENCY_LOGS='$$(wildcard $(ECO12_CHECKS_OUT)/stream_phase/w*/stdout.log $(ECO12_CHECKS_OUT)/stream_phase/bursts_*/stdout.log)' \
	  LATENCY_OPTIONS="--ns-figure stream_latency_ns --every-log" \
	  STREAM_PHASE_DELAYS= \
	  STREAM_PHASE_JOBS=$(THREADS) \
	  CHECK_THREADS=$(THREADS) \
	  STREAM_PHASE_OPTIONS="$(ECO12_STREAM)" \
	  CHECK_DESIGN=designs/fabric_eco12.json \
	  CHECK_CASES=$(ECO12_CASES) \
	  FINAL_NETLIST_FRAMES=$(ECO12_CASES)/identity/frames.hex \
	  CHECK_FUNC_SDC=constraints/fabric_func_eco12.sdc \
	  CLOCK_OPTIONS="--pointer-skew-limit 300 --crossing-limit 300" \
	  BUMP_NOTES=

# ==========================================================================
# Release 2.0
# ==========================================================================

# The checks on the 1.1 GHz layouts of both levels, laid out from the
# release 1.2 sources and bench at fabric_clk 0.908 ns. The bench runs
# fabric_clk at 1.0 ns unless given +period_ns, so every simulation gets
# G11_PLUSARGS, and the IR and latency checks fail on a sign-off report or
# log of another period. The clock check bounds each pointer crossing and
# each FIFO's pointer skews for the round trip at 0.908 ns (Aizpute-eFPGA
# specification, section 5.2). The bump currents are those of the 2.0
# sign-off run, which the integration notes do not give.
G11_CHECKS_OUT           ?= $(CHECKS_ROOT)/checks_g11
G11_TILE_RESULTS_DIR     ?= $(CHECKS_ROOT)/tile_g11/results/asap7/tile/base
G11_FABRIC_RESULTS_DIR   ?= $(CHECKS_ROOT)/fabric_g11/results/asap7/fabric/base
G11_TILE_LEF             ?= $(CHECKS_ROOT)/fabric_g11/tile_views/tile.lef
G11_TILE_SIGNOFF_DIR     ?= $(CHECKS_ROOT)/signoff/tile_g11
G11_FABRIC_SIGNOFF_DIR   ?= $(CHECKS_ROOT)/signoff/fabric_g11
G11_TILE_SYNTH_NETLIST   ?= $(CHECKS_ROOT)/tile_g11/synth/tile.v
G11_FABRIC_SYNTH_NETLIST ?= $(CHECKS_ROOT)/fabric_g11/synth/fabric.v
G11_DESIGN               ?= designs/fabric_g11.json
G11_CASES                ?= $(CHECKS_ROOT)/eco12/tests/cases
G11_FUNC_SDC             ?= constraints/fabric_func_g11.sdc

# Period in ns and bench plusargs
G11_PERIOD   ?= 0.908
G11_PLUSARGS ?= +period_ns=$(G11_PERIOD)

# The constraints bound each crossing with its flop's setup at 180 ps. The
# clock check measures the delay to the D pin alone, so it holds each to
# 140 ps, the bound less the setup at SS, and the pair skews to 120 ps. The
# stream check sweeps each crossing to 240 ps with the other at 240 ps.
G11_OWN_CHECKS := $(ECO12_OWN_CHECKS)
G11_CLOCK      ?= --pointer-skew-limit 120 --crossing-limit 140
G11_STREAM     ?= $(foreach plusarg,$(G11_PLUSARGS),--plusarg $(plusarg)) \
                  --stream-monitor tb/stream_monitor.sv --pointer-sweep 240:20 --walk-periods 797,803 \
                  --walk-delays 0/0,180/180,240/240,240/0,0/240 --burst-delays 0/0,180/180,240/240 \
                  --backpressure-delays 180/180,240/240 --recovery-limit 20

# The allowance of release 2.0 measured on the RTL: the sum of the two
# pointer delays raised in 20 ps steps, then 2 ps, until a window starves,
# with the sum split equally, all on the write pointer and all on the read
# pointer (Aizpute-eFPGA specification, section 5.2). The sweep ends on its
# first failing sum, so it must exit with status 1 and give the first
# starved sum of each split.
G11_SWEEP_OUT := $(G11_CHECKS_OUT)/crossing_sweep

.PHONY: g11-crossing-sweep
g11-crossing-sweep: STREAM_PHASE_DELAYS =
g11-crossing-sweep: STREAM_PHASE_OPTIONS = $(foreach plusarg,$(G11_PLUSARGS),--plusarg $(plusarg)) \
  --stream-monitor tb/stream_monitor.sv --sum-sweep 400:700:20 --sum-refine 2 --sum-shares 50,100,0
g11-crossing-sweep: STREAM_PHASE_JOBS = $(THREADS)
g11-crossing-sweep:
	status=0; \
	$(STREAM_PHASE_RUN) --design $(G11_DESIGN) --cases $(G11_CASES) --work $(G11_SWEEP_OUT) \
	  --out $(G11_SWEEP_OUT).txt || status=$$?; \
	test $$status -eq 1
	for share in 50 100 0; do \
	  grep -E "^sum_w$${share}_first_starved_ps [0-9]+$$" $(G11_SWEEP_OUT).txt || exit 1; \
	done

own-checks-g11:
	@$(MAKE) --no-print-directory own-checks \
	  OWN_CHECKS="$(G11_OWN_CHECKS)" \
	  CHECKS_OUT=$(G11_CHECKS_OUT) \
	  TILE_RESULTS_DIR=$(G11_TILE_RESULTS_DIR) \
	  FABRIC_RESULTS_DIR=$(G11_FABRIC_RESULTS_DIR) \
	  CHECK_TILE_LEF=$(G11_TILE_LEF) \
	  TILE_SIGNOFF_DIR=$(G11_TILE_SIGNOFF_DIR) \
	  FABRIC_SIGNOFF_DIR=$(G11_FABRIC_SIGNOFF_DIR) \
	  CHECK_TILE_SYNTH_NETLIST=$(G11_TILE_SYNTH_NETLIST) \
	  CHECK_FABRIC_SYNTH_NETLIST=$(G11_FABRIC_SYNTH_NETLIST) \
	  CHECK_LATENCY_LOGS='$$(wildcard $(G11_CHECKS_OUT)/stream_phase/w*/stdout.log $(G11_CHECKS_OUT)/stream_phase/bursts_*/stdout.log)' \
	  LATENCY_OPTIONS="--ns-figure stream_latency_ns --every-log --period $(G11_PERIOD)" \
	  STREAM_PHASE_DELAYS= \
	  STREAM_PHASE_JOBS=$(THREADS) \
	  CHECK_THREADS=$(THREADS) \
	  STREAM_PHASE_OPTIONS="$(strip $(G11_STREAM))" \
	  CHECK_DESIGN=$(G11_DESIGN) \
	  CHECK_CASES=$(G11_CASES) \
	  FINAL_NETLIST_FRAMES=$(G11_CASES)/identity/frames.hex \
	  CHECK_FUNC_SDC=$(G11_FUNC_SDC) \
	  CLOCK_OPTIONS="$(G11_CLOCK)" \
	  IR_OPTIONS="--period fabric_clk=$(G11_PERIOD)" \
	  RESET_X_PLUSARGS="+test=config_readback $(G11_PLUSARGS)" \
	  FINAL_NETLIST_PLUSARGS="$(G11_PLUSARGS)" \
	  TIMED_NETLIST_OPTIONS="$(G11_TIMED_NETLIST)" \
	  BUMP_NOTES=

# The timed netlist check of release 2.0 alone, into G11_CHECKS_OUT. At
# 0.908 ns the edges of the two clocks come within 4 ps of each other, so
# it takes the crossing reference.
G11_TIMED_NETLIST  = --plusargs='$(G11_PLUSARGS)' $(TIMED_CROSSING_REFERENCE)
G11_TIMED_SETTINGS = TILE_SIGNOFF_DIR=$(G11_TILE_SIGNOFF_DIR) \
                     FABRIC_SIGNOFF_DIR=$(G11_FABRIC_SIGNOFF_DIR) \
                     CHECK_DESIGN=$(G11_DESIGN) \
                     CHECK_CASES=$(G11_CASES) \
                     CHECK_FUNC_SDC=$(G11_FUNC_SDC) \
                     CHECK_THREADS=$(THREADS)

.PHONY: timed-netlist-20 check-timed-netlist-moved
timed-netlist-20:
	@mkdir -p $(G11_CHECKS_OUT)
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS=timed-netlist $(G11_TIMED_SETTINGS) \
	  CHECKS_OUT=$(G11_CHECKS_OUT) TIMED_NETLIST_OPTIONS="$(G11_TIMED_NETLIST)"

# The same check with one bit of each corner's reference moved across the
# sample nearest to a change of its input, where it must fail. The script
# also fails when it cannot run, so only exit status 1 counts, with the
# netlist run of each moved bit's test differing from its reference.
# TIMED_MOVED_OPTIONS may narrow the runs, such as --corners slow --tests
# fabric_reset.
TIMED_MOVED_OPTIONS ?=

.PHONY: timed-netlist-moved
check-timed-netlist-moved:
	@$(MAKE) --no-print-directory timed-netlist-moved $(G11_TIMED_SETTINGS) CHECKS_OUT=$(G11_CHECKS_OUT)/timed_moved \
	  TIMED_NETLIST_OPTIONS="$(G11_TIMED_NETLIST) --move-closest $(TIMED_MOVED_OPTIONS)"

timed-netlist-moved:
	mkdir -p $(CHECKS_OUT)
	status=0; $(TIMED_NETLIST_RUN) > $(CHECKS_OUT)/timed-netlist.log 2>&1 || status=$$?; \
	test $$status -eq 1
	grep -E '^[a-z]+_moved_(bit|by_ps|test) ' $(CHECKS_OUT)/timed-netlist.txt
	runs=$$(awk '$$1 ~ /_moved_test$$/ { sub(/_moved_test$$/, "_unknown_" $$2, $$1); print $$1 }' \
	  $(CHECKS_OUT)/timed-netlist.txt); \
	test -n "$$runs" || exit 1; \
	for run in $$runs; do \
	  grep -E "FAIL: $$run: .*crossing reference's" $(CHECKS_OUT)/timed-netlist.log || exit 1; \
	done

# ==========================================================================
# Hand-off checks of the bump map
# ==========================================================================

-include signoff/bumps.mk
