# testbench runs of lepus_rdp
# make sim and make sim-directed run the bench in the team's simulator, through SIM_TOOL_RUN of
# tools/sim.mk. Sign-off builds it in Verilator, so make sim-verilator runs the same runs there.
include tools/sim.mk

SIM_TOP := lepus_rdp_tb
SIM_DIR := build/tb
SIM_PERIOD := +period_ns=0.909
# The first ten are the runs of the design description, which sign-off repeats. The directed runs
# of the review cases and of the training and loop changes would take sign-off's bench over its
# time, so make sim and CI run them.
SIM_SIGNOFF_RUNS := test=workload test=rank_switch test=tracking test=wrap test=dfi_reset test=apb_reset \
	test=registers test=random,seed=1 test=random,seed=2 test=overflow
# sign-off's runs for the functional changes, apb_reset_short at the 4-cycle pulse alone for change 1 and
# drain_landing at nine of its offsets for change 2 (+test=drain_landing +cases=short)
SIM_ECO_RUNS := test=apb_reset_short,cases=pulse4 test=drain_landing,cases=short
# the runs of the disable's drain (DR-30), which fail on the RTL of release 1.3
SIM_DRAIN_RUNS := test=drain_landing test=drain_reenable test=drain_reset test=drain_tracking
# the runs of change 3's gate window and training update, which fail on the RTL of release 1.4
SIM_GATE_RUNS := test=gate_turnaround test=gate_update_edge test=preamble_merge
# the runs of change 4's preamble search after close bursts, which fail on the RTL of release 1.5
SIM_PREAMBLE_RUNS := test=preamble_close test=training_close
SIM_DIRECTED_RUNS := test=wrap_burst test=nibble_skew test=gate_phase test=update_edges test=store_read \
	test=training test=loop_lock test=bad_cs_idle test=apb_reset_short test=preamble_edges test=store_active \
	test=shadow_write test=align_landing test=request_once $(SIM_DRAIN_RUNS) $(SIM_GATE_RUNS) $(SIM_PREAMBLE_RUNS)
# A run that fails stays in make sim as a listed miss, out of CI's directed runs.
SIM_MISSED_RUNS := test=ready_edge
SIM_RUNS ?= $(SIM_SIGNOFF_RUNS) $(SIM_ECO_RUNS) $(SIM_DIRECTED_RUNS) $(SIM_MISSED_RUNS)
SIM_TIMESCALE := 1ns/1ps
# threads of each run in the team's simulator (SIM_RUN_THREADS) and of each Verilator build (SIM_THREADS)
SIM_RUN_THREADS ?= 1
VERILATOR ?= verilator
SIM_THREADS ?= 4

SIM_CLOCK_GATE := $(firstword $(wildcard model/ICGx1_ASAP7_75t_R.sv) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v)
# SIM_PROBE= leaves the probe out, as sign-off's bench does
SIM_PROBE ?= tb/lepus_rdp_probe.sv
SIM_FILES := $(SIM_CLOCK_GATE) model/fakeram7_64x256.sv $(TOP_RTL_FILES) \
	model/rdp_model_pkg.sv tb/rdp_plant_pkg.sv tb/rdp_bench_pkg.sv tb/lepus_rdp_tb.sv $(SIM_PROBE)
SIM_BINARY := $(SIM_DIR)/obj/V$(SIM_TOP)

# The list is rewritten only when it changes, and it is checked on every call, because TOP_RTL swaps
# the RTL for files that are older than the list.
$(SIM_DIR)/files.f: $(SIM_FILES) mk/sim.mk FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(abspath $(SIM_FILES)) >$@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(SIM_BINARY): $(SIM_FILES) $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) -Wno-fatal --timescale $(SIM_TIMESCALE) \
		--top-module $(SIM_TOP) -Mdir $(SIM_DIR)/obj $(SIM_FILES) >$(SIM_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

# $(call sim_report,COMMAND,SUFFIX[,RUNS]) runs every entry of RUNS (default SIM_RUNS) and prints each verdict
define sim_report
	@status=0; \
	for run in $(or $3,$(SIM_RUNS)); do \
		args=$$(printf '%s' "$$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
		seed=$$(printf '%s' "$$run" | tr ',' '\n' | sed -n 's/^seed=//p'); \
		log=$(SIM_DIR)/$$(printf '%s' "$$run" | tr '=,' '_-')$2.log; \
		start=$$(date +%s.%N); \
		$1 >$$log 2>&1; \
		code=$$?; \
		took=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
		[ $$code -eq 0 ] || verdict="exit $$code"; \
		printf '%-22s %-11s %6.1f s  %s\n' "$$run" "$${verdict:-no verdict}" "$$took" \
			"$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

sim_tool_run = $(call SIM_TOOL_RUN,$(SIM_DIR)/files.f,$(SIM_TOP),$$args $(SIM_PERIOD),$${seed:-1},$(SIM_RUN_THREADS),$(SIM_TIMESCALE))

# $(call sim_expect_fail,COMMAND,RUNS) runs every entry of RUNS and passes only when each one ends in
# BENCH FAIL with mismatch lines. A run that passes, crashes, ends without a verdict or names no known
# test fails the target.
define sim_expect_fail
	@status=0; \
	for run in $2; do \
		args=$$(printf '%s' "$$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
		seed=$$(printf '%s' "$$run" | tr ',' '\n' | sed -n 's/^seed=//p'); \
		log=$(SIM_DIR)/$$(printf '%s' "$$run" | tr '=,' '_-').log; \
		start=$$(date +%s.%N); \
		$1 >$$log 2>&1; \
		code=$$?; \
		took=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
		mismatches=$$(grep -c '^MISMATCH' $$log); \
		if grep -q '^MISMATCH cycle [0-9]*: unknown ' $$log; then \
			verdict="unknown test or case set"; mismatches=0; \
		fi; \
		if [ "$$verdict" = "BENCH FAIL" ] && [ $$mismatches -gt 0 ] && [ $$code -le 1 ]; then \
			printf '%-32s %6.1f s  BENCH FAIL as it must, %s mismatch lines\n' "$$run" "$$took" "$$mismatches"; \
		else \
			printf '%-32s %6.1f s  %s, exit %s: FAIL\n' "$$run" "$$took" "$${verdict:-no verdict}" "$$code"; \
			status=1; \
		fi; \
	done; \
	exit $$status
endef

.PHONY: sim sim-directed sim-four-state sim-build sim-verilator
sim: $(SIM_DIR)/files.f
	$(call sim_report,$(sim_tool_run),)

sim-directed: $(SIM_DIR)/files.f
	$(call sim_report,$(sim_tool_run),,$(SIM_DIRECTED_RUNS))

# the drain's runs on the RTL of release 1.3 (DR-30), in a folder of their own, each of which must fail
SIM_DRAIN_BEFORE_DIR ?= build/tb13
.PHONY: sim-drain-before sim-expect-fail
sim-drain-before:
	@$(MAKE) --no-print-directory TOP_RTL=patched SIM_DIR=$(SIM_DRAIN_BEFORE_DIR) SIM_EXPECT_RUNS='$(SIM_DRAIN_RUNS) test=drain_landing,cases=short' sim-expect-fail

# the runs of change 3 on the RTL of release 1.4 (changes 1 and 2), in a folder of their own, each of
# which must fail
SIM_GATE_BEFORE_DIR ?= build/tb_gate_before
.PHONY: sim-gate-before
sim-gate-before:
	@$(MAKE) --no-print-directory TOP_RTL=patched2 SIM_DIR=$(SIM_GATE_BEFORE_DIR) SIM_EXPECT_RUNS='$(SIM_GATE_RUNS)' sim-expect-fail

# the runs of change 4 on the RTL of release 1.5 (changes 1 to 3), in a folder of their own, each of
# which must fail
SIM_PREAMBLE_BEFORE_DIR ?= build/tb_preamble_before
.PHONY: sim-preamble-before
sim-preamble-before:
	@$(MAKE) --no-print-directory TOP_RTL=patched3 SIM_DIR=$(SIM_PREAMBLE_BEFORE_DIR) SIM_EXPECT_RUNS='$(SIM_PREAMBLE_RUNS)' sim-expect-fail

sim-expect-fail: $(SIM_DIR)/files.f
	$(call sim_expect_fail,$(sim_tool_run),$(SIM_EXPECT_RUNS))

# the four-state runs had this name while make sim ran in Verilator
sim-four-state: sim

sim-build: $(SIM_BINARY)

sim-verilator: $(SIM_BINARY)
	$(call sim_report,$(SIM_BINARY) $$args $(SIM_PERIOD),-verilator)

# partition and testbench at other alignment windows
# each window builds from its own copy of the sources with the partition's default and the bench's
# window changed together, because the bench never overrides a parameter. not part of sign-off.
SIM_WINDOWS ?= 12 24
SIM_WINDOW_RUNS ?= test=workload test=wrap

define sim_window_rules
$(SIM_DIR)/window$1/files.f: $(SIM_FILES) $(SIM_DIR)/files.f
	@rm -rf $(SIM_DIR)/window$1/src
	@mkdir -p $(SIM_DIR)/window$1/src
	@cp $(SIM_FILES) $(SIM_DIR)/window$1/src/
	@sed -i 's/parameter int ALIGN_WINDOW_UI = 16$$$$/parameter int ALIGN_WINDOW_UI = $1/' $(SIM_DIR)/window$1/src/rdp_subch.sv
	@sed -i 's/localparam int ALIGN_WINDOW_UI = 16;/localparam int ALIGN_WINDOW_UI = $1;/' $(SIM_DIR)/window$1/src/rdp_bench_pkg.sv
	@grep -q 'parameter int ALIGN_WINDOW_UI = $1$$$$' $(SIM_DIR)/window$1/src/rdp_subch.sv
	@grep -q 'localparam int ALIGN_WINDOW_UI = $1;' $(SIM_DIR)/window$1/src/rdp_bench_pkg.sv
	@printf '%s\n' $(addprefix $(abspath $(SIM_DIR)/window$1/src)/,$(notdir $(SIM_FILES))) >$$@

$(SIM_DIR)/window$1/obj/V$(SIM_TOP): $(SIM_DIR)/window$1/files.f
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) -Wno-fatal --timescale $(SIM_TIMESCALE) \
		--top-module $(SIM_TOP) -Mdir $(SIM_DIR)/window$1/obj \
		$(addprefix $(SIM_DIR)/window$1/src/,$(notdir $(SIM_FILES))) >$(SIM_DIR)/window$1/build.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/window$1/build.log; exit 1; }

.PHONY: sim-window-$1
sim-window-$1: $(SIM_DIR)/window$1/obj/V$(SIM_TOP)
	$$(call sim_report,$(SIM_DIR)/window$1/obj/V$(SIM_TOP) $$$$args $(SIM_PERIOD),-window$1,$(SIM_WINDOW_RUNS))
endef

$(foreach window,$(SIM_WINDOWS),$(eval $(call sim_window_rules,$(window))))

.PHONY: sim-window
sim-window: $(addprefix sim-window-,$(SIM_WINDOWS))

# random regression, outside CI
# The random run at many seeds, side by side at pinned threads in the simulator of make sim, at
# 16 UI from the sources and at the other windows from the copies above. A run that fails, times out,
# crashes or ends without its verdict and hazard lines fails the target.
SIM_REGRESS_SEEDS ?= 200
SIM_REGRESS_WINDOW_SEEDS ?= 20
SIM_REGRESS_JOBS ?= 5
SIM_REGRESS_TIMEOUT ?= 900
SIM_REGRESS_DIR := $(SIM_DIR)/regress

# one run: window, seed and file list are the words $1 to $3 of its line in runs.txt
sim_regress_run = log=$(SIM_REGRESS_DIR)/window$$1_seed$$2.log; \
	timeout --foreground $(SIM_REGRESS_TIMEOUT) $(call SIM_TOOL_RUN,$$3,$(SIM_TOP),+test=random +seed=$$2 $(SIM_PERIOD),$$2,$(SIM_RUN_THREADS),$(SIM_TIMESCALE)) \
		>$$log 2>&1; \
	echo $$? >$$log.exit

.PHONY: sim-regress
sim-regress: $(SIM_DIR)/files.f $(foreach window,$(SIM_WINDOWS),$(SIM_DIR)/window$(window)/files.f)
	@rm -rf $(SIM_REGRESS_DIR)
	@mkdir -p $(SIM_REGRESS_DIR)
	@{ for seed in $$(seq 1 $(SIM_REGRESS_SEEDS)); do echo "16 $$seed $(SIM_DIR)/files.f"; done; \
		$(foreach window,$(SIM_WINDOWS),for seed in $$(seq 1 $(SIM_REGRESS_WINDOW_SEEDS)); \
			do echo "$(window) $$seed $(SIM_DIR)/window$(window)/files.f"; done;) } >$(SIM_REGRESS_DIR)/runs.txt
	@echo "$$(wc -l <$(SIM_REGRESS_DIR)/runs.txt) runs, $(SIM_REGRESS_JOBS) at a time, $(SIM_RUN_THREADS) thread each"
	@xargs -P $(SIM_REGRESS_JOBS) -L 1 bash -c '$(sim_regress_run)' run <$(SIM_REGRESS_DIR)/runs.txt
	@$(PYTHON) scripts/sim_regress.py $(SIM_REGRESS_DIR)
