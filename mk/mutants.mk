# surviving mutants of releases 1.1 and 1.2
# A case in tests/cases/mutants is a diff against rtl/ whose line 'runs:' names the bench runs that must
# catch it. It is applied to a copy of the bench's own sources (the patched copy when TOP_RTL=patched),
# and each named run must end there with BENCH FAIL and mismatches. The same runs must pass on the
# sources as they are. A mutant of a line that the ECO patch adds is a diff against the patched copy
# under the same rtl/ path, so it applies only when TOP_RTL=patched. A case with a line 'copy: patched2'
# is a diff against the copy of release 1.4 (both changes) and is taken only when TOP_RTL=patched2, and
# its runs with it, since they fail on the other copies. Change 3 leaves the lines of change 2 as they
# are, so those cases are also taken when TOP_RTL=patched3, and a case with 'copy: patched3', a diff
# against the copy of changes 1 to 3, only then or when TOP_RTL=patched4. Change 4 leaves the lines
# of changes 2 and 3 as they are, so TOP_RTL=patched4 takes the cases of both, and a case with
# 'copy: patched4', a diff against the copy of all four changes, only then. A case with a line 'open:' instead is a
# survivor that no run catches: its diff must apply, and it is listed. It takes SIM_TOOL_RUN and the
# settings of mk/sim.mk, so it is included after it.
MUTANT_DIR ?= $(SIM_DIR)/mutants
MUTANT_ALL_CASES := $(basename $(notdir $(wildcard tests/cases/mutants/*.diff)))
mutant_copy = $(shell sed -n 's/^copy: //p' tests/cases/mutants/$1.diff)
mutant_copies = $(TOP_RTL) $(if $(filter patched3 patched4,$(TOP_RTL)),patched2) $(if $(filter patched4,$(TOP_RTL)),patched3)
MUTANT_CASES := $(foreach case,$(MUTANT_ALL_CASES),$(if $(filter-out $(mutant_copies),$(call mutant_copy,$(case))),,$(case)))
MUTANT_SKIPPED := $(filter-out $(MUTANT_CASES),$(MUTANT_ALL_CASES))
MUTANT_RUNS := $(sort $(foreach case,$(MUTANT_CASES),$(shell sed -n 's/^runs: //p' tests/cases/mutants/$(case).diff)))

# bench sources with the RTL taken from the folder @RTL@
MUTANT_FILES := $(foreach file,$(SIM_FILES),$(if $(filter $(file),$(TOP_RTL_FILES)),@RTL@/$(notdir $(file)),$(abspath $(file))))

# $(call mutant_run,FILE LIST,LOG) runs the entry $$run of a runs line
mutant_run = args=$$(printf '%s' "$$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	seed=$$(printf '%s' "$$run" | tr ',' '\n' | sed -n 's/^seed=//p'); \
	$(call SIM_TOOL_RUN,$1,$(SIM_TOP),$$args $(SIM_PERIOD),$${seed:-1},$(SIM_RUN_THREADS),$(SIM_TIMESCALE)) >$2 2>&1

.PHONY: test-mutants
test-mutants: $(SIM_DIR)/files.f
	@mkdir -p $(MUTANT_DIR)/unpatched
	@status=0; \
	for case in $(MUTANT_SKIPPED); do \
		echo "test_mutants: $$case: a case of the $$(sed -n 's/^copy: //p' tests/cases/mutants/$$case.diff) copy, not taken with TOP_RTL=$(TOP_RTL)"; \
	done; \
	for run in $(MUTANT_RUNS); do \
		log=$(MUTANT_DIR)/unpatched/$$(printf '%s' "$$run" | tr '=,' '_-').log; \
		$(call mutant_run,$(SIM_DIR)/files.f,$$log); \
		if [ $$? -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "test_mutants: unpatched: $$run passed"; \
		else \
			echo "test_mutants: unpatched: $$run did not pass: FAIL"; status=1; \
		fi; \
	done; \
	for case in $(MUTANT_CASES); do \
		dir=$(MUTANT_DIR)/$$case; rm -rf $$dir; mkdir -p $$dir/rtl; \
		cp $(TOP_RTL_FILES) $$dir/rtl/ \
			&& patch -s -p1 -d $$dir --no-backup-if-mismatch -r - <tests/cases/mutants/$$case.diff >$$dir/patch.log 2>&1 \
			|| { echo "test_mutants: $$case: the diff does not apply: FAIL"; status=1; continue; }; \
		printf '%s\n' $(MUTANT_FILES) | sed "s|^@RTL@|$$(realpath $$dir)/rtl|" >$$dir/files.f; \
		runs=$$(sed -n 's/^runs: //p' tests/cases/mutants/$$case.diff); \
		open=$$(sed -n 's/^open: //p' tests/cases/mutants/$$case.diff); \
		if [ -z "$$runs" ] && [ -n "$$open" ]; then echo "test_mutants: $$case: open, $$open"; continue; fi; \
		[ -n "$$runs" ] || { echo "test_mutants: $$case: no runs named: FAIL"; status=1; }; \
		for run in $$runs; do \
			log=$$dir/$$(printf '%s' "$$run" | tr '=,' '_-').log; \
			$(call mutant_run,$$dir/files.f,$$log); \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
			if [ "$$verdict" = "BENCH PASS" ]; then \
				echo "test_mutants: $$case: $$run passed on the mutant: FAIL"; status=1; \
			elif [ "$$verdict" = "BENCH FAIL" ] && grep -q '^MISMATCH' $$log; then \
				echo "test_mutants: $$case: $$run failed as it must ($$(sed -n 's/^\([0-9]*\) mismatches$$/\1/p' $$log) mismatches)"; \
			else \
				echo "test_mutants: $$case: $$run did not run to a verdict with mismatches: FAIL"; status=1; \
			fi; \
		done; \
	done; \
	[ -n "$(MUTANT_CASES)" ] || { echo "test_mutants: no cases"; status=1; }; \
	exit $$status

# one case against rtl/ in the equivalence checker, at the partition
# The checker takes the macros' outputs as free inputs. A difference that it finds is therefore replayed
# from its input frames in the simulator with the macro model, on rtl/ and on the mutated copy, and the
# outputs of every frame are compared. The target passes only on a proof.
MUTANT_EQUIV_CASE ?= subch17_store_read_select
MUTANT_EQUIV_DIR = build/mutants/$(MUTANT_EQUIV_CASE)
MUTANT_EQUIV_RTL = $(addprefix $(abspath $(MUTANT_EQUIV_DIR))/rtl/,$(notdir $(RTL_FILES)))
REPLAY_TOP := rdp_subch_replay_tb

.PHONY: mutant-equivalence
mutant-equivalence: $(CELL_DONT_USE)
	@rm -rf $(MUTANT_EQUIV_DIR) && mkdir -p $(MUTANT_EQUIV_DIR)/rtl && cp $(RTL_FILES) $(MUTANT_EQUIV_DIR)/rtl/
	@patch -s -p1 -d $(MUTANT_EQUIV_DIR) --no-backup-if-mismatch -r - <tests/cases/mutants/$(MUTANT_EQUIV_CASE).diff
	@$(call mutant_equivalence,rdp_subch,$(MUTANT_EQUIV_DIR),$(MUTANT_EQUIV_RTL),clk_dfi,rst_dfi_n)
	@dir=$(MUTANT_EQUIV_DIR); \
	if [ -f $$dir/equivalence.pass ]; then echo "mutant_equivalence: $(MUTANT_EQUIV_CASE): proved equivalent"; exit 0; fi; \
	[ -f $$dir/difference.vcd ] || { echo "mutant_equivalence: $(MUTANT_EQUIV_CASE): no proof and no trace"; exit 1; }; \
	$(PYTHON) scripts/trace_inputs.py $$dir/difference.vcd -o $$dir/frames.txt || exit 1; \
	printf '%s\n' $(abspath $(SIM_CLOCK_GATE) model/fakeram7_64x256.sv $(RTL_FILES) tb/rdp_subch_replay_tb.sv) >$$dir/rtl.f; \
	printf '%s\n' $(abspath $(SIM_CLOCK_GATE) model/fakeram7_64x256.sv) $(MUTANT_EQUIV_RTL) \
		$(abspath tb/rdp_subch_replay_tb.sv) >$$dir/mutant.f; \
	for side in rtl mutant; do \
		$(call SIM_TOOL_RUN,$$dir/$$side.f,$(REPLAY_TOP),+frames=$$dir/frames.txt,1,$(SIM_RUN_THREADS),$(SIM_TIMESCALE)) \
			>$$dir/replay_$$side.log 2>&1 || { echo "mutant_equivalence: replay on $$side did not run"; exit 1; }; \
		grep '^FRAME' $$dir/replay_$$side.log >$$dir/replay_$$side.txt; \
	done; \
	frames=$$(wc -l <$$dir/replay_rtl.txt); \
	differ=$$(diff $$dir/replay_rtl.txt $$dir/replay_mutant.txt | grep -c '^<'); \
	echo "mutant_equivalence: $(MUTANT_EQUIV_CASE): not proved; the checker's trace replayed with the macro model over $$frames frames, outputs differ in $$differ"; \
	exit 1
