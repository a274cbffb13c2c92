# ==========================================================================
# checks_g21.mk: the own checks on release 2.1
# ==========================================================================

# The checks of release 2.0 at 0.908 ns on the 2.0 tile and the 2.1 fabric,
# and the crossing sweep among them

.PHONY: own-checks-g21 check-crossing-sweep

G21_CHECKS_OUT           ?= $(CHECKS_ROOT)/checks_g21
G21_FABRIC_RESULTS_DIR   ?= $(CHECKS_ROOT)/fabric_g21/results/asap7/fabric/base
G21_TILE_LEF             ?= $(CHECKS_ROOT)/fabric_g21/tile_views/tile.lef
G21_FABRIC_SIGNOFF_DIR   ?= $(CHECKS_ROOT)/signoff/fabric_g21
G21_FABRIC_SYNTH_NETLIST ?= $(CHECKS_ROOT)/fabric_g21/synth/fabric.v
G21_DESIGN               ?= designs/fabric_g21.json
G21_OWN_CHECKS           := $(G11_OWN_CHECKS) crossing-sweep

own-checks-g21:
	@$(MAKE) --no-print-directory own-checks-g11 \
	  G11_OWN_CHECKS="$(G21_OWN_CHECKS)" \
	  G11_CHECKS_OUT=$(G21_CHECKS_OUT) \
	  G11_FABRIC_RESULTS_DIR=$(G21_FABRIC_RESULTS_DIR) \
	  G11_TILE_LEF=$(G21_TILE_LEF) \
	  G11_FABRIC_SIGNOFF_DIR=$(G21_FABRIC_SIGNOFF_DIR) \
	  G11_FABRIC_SYNTH_NETLIST=$(G21_FABRIC_SYNTH_NETLIST) \
	  G11_DESIGN=$(G21_DESIGN)

# ==========================================================================
# Crossing sweep
# ==========================================================================

# The workload on the RTL at 0.908 ns with the sum of the two pointer delays
# raised from 400 ps in 20 ps steps, then 2 ps, until a window starves, with
# the sum split equally, all on the write pointer and all on the read
# pointer. The sweep ends on its first failing sum, so it must exit with
# status 1, and each split's first starved sum must be no less than the
# allowance of 5 x (908 - 800) = 540 ps (Aizpute-eFPGA specification,
# section 5.2).
CROSSING_ALLOWANCE_PS ?= 540
CROSSING_SWEEP_RUN     = $(PYTHON) scripts/check_stream_phase.py --cases $(CHECK_CASES) \
  --monitor tb/final_netlist_monitor.sv --synchronizer rtl/sync_cell.sv --model tb/sync_cell_delayed.sv \
  --liberty $(SLOW_LIBERTY) --simulator "$(FINAL_NETLIST_SIMULATOR)" --random-start "$(FINAL_NETLIST_RANDOM_START)" \
  --min-permille 995 --latency-limit 8 $(foreach plusarg,$(G11_PLUSARGS),--plusarg $(plusarg)) \
  --stream-monitor tb/stream_monitor.sv --sum-sweep 400:700:20 --sum-refine 2 --sum-shares 50,100,0

check-crossing-sweep:
	rm -f $(CHECKS_OUT)/crossing-sweep.txt
	status=0; \
	$(CROSSING_SWEEP_RUN) --jobs $(STREAM_PHASE_JOBS) --design $(CHECK_DESIGN) --work $(CHECKS_OUT)/crossing_sweep \
	  --out $(CHECKS_OUT)/crossing-sweep.txt || status=$$?; \
	test $$status -eq 1
	for share in 50 100 0; do \
	  awk -v key=sum_w$${share}_first_starved_ps -v least=$(CROSSING_ALLOWANCE_PS) \
	    '$$1 == key { found = 1; if ($$2 !~ /^[0-9]+$$/ || $$2 + 0 < least) bad = 1; print } \
	     END { exit !(found && !bad) }' $(CHECKS_OUT)/crossing-sweep.txt || exit 1; \
	done

HEADLINE_crossing-sweep := sum_w50_first_starved_ps sum_w100_first_starved_ps sum_w0_first_starved_ps
