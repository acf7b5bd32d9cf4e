# testbench runs of lepus_rdp
include tools/sim.mk

SIM_TOP := lepus_rdp_tb
SIM_DIR := build/tb
SIM_PERIOD := +period_ns=0.909
SIM_RUNS ?= test=workload test=rank_switch test=tracking test=wrap test=dfi_reset test=apb_reset \
	test=registers test=random,seed=1 test=random,seed=2
VERILATOR ?= verilator
SIM_THREADS ?= 4

SIM_CLOCK_GATE := $(firstword $(wildcard model/ICGx1_ASAP7_75t_R.sv) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v)
SIM_FILES := $(SIM_CLOCK_GATE) model/fakeram7_64x256.sv $(RTL_FILES) \
	model/rdp_model_pkg.sv tb/rdp_plant_pkg.sv tb/rdp_bench_pkg.sv tb/lepus_rdp_tb.sv
SIM_BINARY := $(SIM_DIR)/obj/V$(SIM_TOP)

$(SIM_DIR)/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(abspath $(SIM_FILES)) >$@

$(SIM_BINARY): $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps \
		--top-module $(SIM_TOP) -Mdir $(SIM_DIR)/obj $(SIM_FILES) >$(SIM_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

# $(call sim_report,COMMAND,SUFFIX) runs every entry of SIM_RUNS and prints each verdict
define sim_report
	@status=0; \
	for run in $(SIM_RUNS); do \
		args=$$(printf '%s' "$$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
		seed=$$(printf '%s' "$$run" | tr ',' '\n' | sed -n 's/^seed=//p'); \
		log=$(SIM_DIR)/$$(printf '%s' "$$run" | tr '=,' '_-')$2.log; \
		start=$$(date +%s.%N); \
		$1 >$$log 2>&1; \
		took=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
		printf '%-22s %-11s %6.1f s  %s\n' "$$run" "$${verdict:-no verdict}" "$$took" \
			"$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

.PHONY: sim sim-poppy sim-build
sim-build: $(SIM_BINARY)

sim: $(SIM_BINARY)
	$(call sim_report,$(SIM_BINARY) $$args $(SIM_PERIOD),)

sim-poppy: $(SIM_DIR)/files.f
	$(call sim_report,$(call SIM_TOOL_RUN,$(SIM_DIR)/files.f,$(SIM_TOP),$$args $(SIM_PERIOD),$${seed:-1}),-poppy)
