# bench of the subchannel register block alone, around the rise of sts_ready
# it takes SIM_TOOL_RUN, SIM_CLOCK_GATE and the other settings of mk/sim.mk, so it is included after it.
# REGS_RTL can name another copy of the block, to see the bench fail on it.
REGS_TOP := rdp_subch_regs_tb
REGS_DIR ?= build/tb/regs
REGS_RTL ?= rtl/rdp_subch_regs.sv
REGS_FILES = $(SIM_CLOCK_GATE) rtl/rdp_clock_gate.sv $(REGS_RTL) tb/rdp_subch_regs_tb.sv
REGS_BUILD_JOBS ?= 1

# $(call regs_verdict,COMMAND,LOG) runs the bench once and passes on exit 0 with BENCH PASS as its last verdict
define regs_verdict
	@mkdir -p $(REGS_DIR)
	@start=$$(date +%s.%N); \
	$1 >$2 2>&1; \
	code=$$?; \
	took=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $2 | tail -n 1); \
	[ $$code -eq 0 ] || verdict="exit $$code"; \
	grep -h '^MISMATCH' $2 | head -n 20; \
	grep -h '^requests' $2; \
	printf '%-22s %-11s %6.1f s  %s\n' "$(REGS_TOP)" "$${verdict:-no verdict}" "$$took" "$2"; \
	[ "$$verdict" = "BENCH PASS" ]
endef

.PHONY: sim-regs sim-regs-verilator
sim-regs:
	@mkdir -p $(REGS_DIR)
	@printf '%s\n' $(abspath $(REGS_FILES)) >$(REGS_DIR)/files.f
	$(call regs_verdict,$(call SIM_TOOL_RUN,$(REGS_DIR)/files.f,$(REGS_TOP),$(SIM_PERIOD),1,$(SIM_RUN_THREADS),$(SIM_TIMESCALE)),$(REGS_DIR)/run.log)

sim-regs-verilator:
	@mkdir -p $(REGS_DIR)
	$(VERILATOR) --binary --timing -j $(REGS_BUILD_JOBS) --build-jobs $(REGS_BUILD_JOBS) -Wno-fatal \
		--timescale $(SIM_TIMESCALE) --top-module $(REGS_TOP) -Mdir $(REGS_DIR)/obj $(REGS_FILES) \
		>$(REGS_DIR)/build.log 2>&1 || { tail -n 30 $(REGS_DIR)/build.log; exit 1; }
	$(call regs_verdict,$(REGS_DIR)/obj/V$(REGS_TOP) $(SIM_PERIOD),$(REGS_DIR)/run-verilator.log)

# the bench must fail on each broken copy of the block in tests/cases/regs
REGS_MUTANTS := $(basename $(notdir $(wildcard tests/cases/regs/*.diff)))

.PHONY: test-regs
test-regs:
	@status=0; \
	for mutant in $(REGS_MUTANTS); do \
		dir=$(REGS_DIR)-mutants/$$mutant; rm -rf $$dir; mkdir -p $$dir; \
		cp rtl/rdp_subch_regs.sv $$dir/ && patch -s -d $$dir -p1 <tests/cases/regs/$$mutant.diff || { status=1; continue; }; \
		if $(MAKE) --no-print-directory -s sim-regs REGS_RTL=$$dir/rdp_subch_regs.sv REGS_DIR=$$dir >$$dir/make.log 2>&1; then \
			echo "test_regs: $$mutant: bench passed on a broken block: FAIL"; status=1; \
		elif grep -q '^BENCH FAIL$$' $$dir/run.log && grep -q '^MISMATCH' $$dir/run.log; then \
			echo "test_regs: $$mutant: bench failed as it must ($$(grep -c '^MISMATCH' $$dir/run.log) mismatches)"; \
		else \
			echo "test_regs: $$mutant: bench did not run to a verdict with mismatches: FAIL"; status=1; \
		fi; \
	done; \
	[ -n "$(REGS_MUTANTS)" ] || { echo "test_regs: no cases"; status=1; }; \
	exit $$status
