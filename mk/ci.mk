CI_OUT := build/ci
SIGNOFF := signoff run
CI_CHECKS := lock,design,bench,coverage

# make ci runs CI's parts side by side in a sub-make. Each part writes its output to
# build/ci/PART.log and, when it ends, prints its verdict lines, and the log's last lines if it
# failed. A part that needs another's result is not run when that one failed, and counts as
# failed. CI fails when any part fails, after all have ended.
#
# The parts run in two lanes, with each tool's cores pinned, so that the lanes together ask for
# about the machine's 15 cores:
# - lane 1: the top's mutants, 8 cores. They take longest, and use 1 to 4 cores for their first
#   6 minutes, while they build and prove. They run apart from the top's other function checks.
# - lane 2: the partition's flow through global placement (8 threads: flow/open.tcl, THREADS),
#   then the top's synthesis (THREADS); then the early runs of both levels, 4 cores each, and
#   after the partition's, beside the top's, which takes longer, the proof of the placed
#   partition (EQUIV_THREADS, 4), then the directed bench runs and the register block's bench
#   (SIM_RUN_THREADS, 1 thread, about 2 cores) and the cell-list tests (1 core); then the
#   function checks of the partition, then of the top, 8 cores each, so that each run's bench and
#   coverage builds (4 cores each) go side by side.
CI_MUTANT_CORES ?= 8
CI_FUNCTION_CORES ?= 8
CI_EARLY_CORES ?= 4
CI_PARTS := top-mutants flow-ci synth-top subch-early top-early equiv-placed sim-directed test-cells \
	subch-function top-function

# The nested makes run one recipe at a time, as a plain make call does, and print as they go.
CI_MAKE = $(MAKE) -j1 -Onone --no-print-directory
CI_COMMAND_top-mutants = $(CI_MAKE) eco4-rtl && $(SIGNOFF) signoff/$(TOP_SIGNOFF).toml --only mutants -j $(CI_MUTANT_CORES) \
	--out $(CI_OUT)/$(TOP_SIGNOFF).mutants
CI_COMMAND_flow-ci = $(CI_MAKE) flow-ci
CI_COMMAND_synth-top = $(CI_MAKE) $(CI_TOP_SYNTH_TARGET)
CI_COMMAND_subch-early = $(SIGNOFF) signoff/rdp_subch.toml --early build/rdp_subch/global_place.def \
	-j $(CI_EARLY_CORES) --out $(CI_OUT)/rdp_subch.early
CI_COMMAND_top-early = $(SIGNOFF) signoff/$(CI_TOP_EARLY_CONFIG).toml --early $(CI_TOP_EARLY_NETLIST) \
	-j $(CI_EARLY_CORES) --out $(CI_OUT)/$(CI_TOP_EARLY_CONFIG).early
CI_COMMAND_equiv-placed = $(CI_MAKE) equiv-placed
CI_COMMAND_sim-directed = $(CI_MAKE) sim-directed sim-drain-before sim-gate-before sim-preamble-before sim-regs test-regs
CI_COMMAND_test-cells = $(CI_MAKE) test-cells
CI_COMMAND_subch-function = $(CI_MAKE) eco4-rtl && $(SIGNOFF) signoff/rdp_subch.toml --only $(CI_CHECKS) -j $(CI_FUNCTION_CORES) \
	--out $(CI_OUT)/rdp_subch
CI_COMMAND_top-function = $(CI_MAKE) eco4-rtl && $(SIGNOFF) signoff/$(TOP_SIGNOFF).toml --only $(CI_CHECKS) \
	-j $(CI_FUNCTION_CORES) --out $(CI_OUT)/$(TOP_SIGNOFF)

# The top's function checks and mutants are those of the release's top, on the RTL of all four
# changes. Its early run checks the synthesized netlist that the top is laid out from.
CI_TOP_SYNTH_TARGET := synth-top
CI_TOP_EARLY_CONFIG := $(TOP_SIGNOFF)
CI_TOP_EARLY_NETLIST = $(TOP_SYNTH)/result/lepus_rdp.v

# parts that read another part's results, and are not run when that one failed
CI_NEEDS_subch-early := flow-ci
CI_NEEDS_equiv-placed := flow-ci
CI_NEEDS_top-early := synth-top

# order of lane 2; the synthesis of the top waits for the flow, which builds the cell lists it reads
ci-part-synth-top: | ci-part-flow-ci
ci-part-subch-early ci-part-top-early: | ci-part-synth-top
ci-part-equiv-placed: | ci-part-subch-early
ci-part-sim-directed ci-part-test-cells: | ci-part-equiv-placed
ci-part-subch-function: | ci-part-top-early ci-part-sim-directed ci-part-test-cells
ci-part-top-function: | ci-part-subch-function

# lines that carry a verdict in some part's log
CI_VERDICT_LINES := ^(PASS|FAIL|N/A|OPEN|SIGNOFF|CHECK)[[:space:]]|^(cells|worst_slack_ps) +-?[0-9]|^test_cells:|^test=|^rdp_subch_regs_tb |^test_regs:|Verdict:
CI_TAIL_LINES ?= 40

# The sub-make holds each part's output until the part ends (-O).
.PHONY: ci ci-parts $(addprefix ci-part-,$(CI_PARTS))
ci:
	@mkdir -p $(CI_OUT) && rm -f $(foreach part,$(CI_PARTS),$(CI_OUT)/$(part).status $(CI_OUT)/$(part).seconds) \
		&& date +%s >$(CI_OUT)/start
	@$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) -O ci-parts || true
	@status=0; failed=; \
	for part in $(CI_PARTS); do \
		result=$$(cat $(CI_OUT)/$$part.status 2>/dev/null || echo none); \
		if [ "$$result" = 0 ]; then verdict=PASS; else verdict=FAIL; status=1; failed="$$failed $$part"; fi; \
		printf '%-16s %-4s %5s s\n' $$part $$verdict "$$(cat $(CI_OUT)/$$part.seconds 2>/dev/null || echo -)"; \
	done; \
	took=$$(( $$(date +%s) - $$(cat $(CI_OUT)/start) )); \
	if [ $$status -eq 0 ]; then echo "CI PASS in $$took s"; else echo "CI FAIL in $$took s:$$failed"; fi; \
	exit $$status

ci-parts: $(addprefix ci-part-,$(CI_PARTS))

$(addprefix ci-part-,$(CI_PARTS)): ci-part-%:
	@start=$$(date +%s); needed=$(CI_NEEDS_$*); \
	if [ -n "$$needed" ] && [ "$$(cat $(CI_OUT)/$$needed.status 2>/dev/null)" != 0 ]; then \
		echo "not run: it needs $$needed, which failed" >$(CI_OUT)/$*.log; result=1; \
	else \
		( $(CI_COMMAND_$*) ) >$(CI_OUT)/$*.log 2>&1; result=$$?; \
	fi; \
	echo $$(( $$(date +%s) - start )) >$(CI_OUT)/$*.seconds; \
	if [ $$result -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "== $* $$verdict in $$(cat $(CI_OUT)/$*.seconds) s, log $(CI_OUT)/$*.log"; \
	grep -E '$(CI_VERDICT_LINES)' $(CI_OUT)/$*.log; \
	if [ $$result -ne 0 ]; then echo "-- last $(CI_TAIL_LINES) lines of $(CI_OUT)/$*.log"; \
		tail -n $(CI_TAIL_LINES) $(CI_OUT)/$*.log; fi; \
	echo $$result >$(CI_OUT)/$*.status
