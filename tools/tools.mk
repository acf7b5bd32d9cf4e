SYNTH := gatesyn
EQUIV := eqcheck
EQUIV_VERSION := $(EQUIV) --version
PNR := laypnr -exit
PNR_VERSION := laypnr --version
SIM := poppy

SYNTH_VERSION := $(SYNTH) --version
SYNTH_EFFORT ?= high

# synthesis of one level: $(call synthesize,LEVEL,FOLDER,SDC,MORE WORDS[,RTL FILES])
synthesize = mkdir -p $2/result && $(SYNTH) tools/synth.tcl top $1 out $2 sdc $3 sdc_dir $(SIGNOFF_HOME) \
	libs '$(SYNTH_LIBS)' macro_libs '$(SYNTH_MACRO_LIBS)' lefs '$(SYNTH_LEFS)' dont_use $(CELL_DONT_USE) \
	threads $(THREADS) effort $(SYNTH_EFFORT) rtl '$(or $5,$(RTL_FILES))' $4 >$2/synth.log 2>&1 \
	|| { tail -n 30 $2/synth.log; exit 1; }

# The checker refuses links in its path and inputs in its own folder, so it runs in the real
# synthesis folder and reads the netlist, reference and stages from result/ below it.
# An x in the reference (findings x, undriven, full_case, parallel_case) may take any value.
# $(call equivalence,LEVEL,FOLDER,CLOCKS)
equivalence = cd $(realpath $2) && { \
	echo "input_paths:"; \
	echo "  - ['result/reference.v', 'result/reference.v.boxes']"; \
	echo "  - ['result/$1.v', 'result/reference.v.boxes']"; \
	echo "verilog_design1_top: '$1'"; \
	echo "verilog_design2_top: '$1'"; \
	echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach file,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(file)'))]"; \
	echo "mode: replace"; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' result/reference.findings; \
	then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	echo "coarse_cells: true"; \
	echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$3,'$(clock)'))]"; \
	$(if $(word 2,$3),echo "control_rule: off";) \
	echo "hints: ['result/stages']"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: 3600"; \
	echo "report_json: 'equivalence.json'"; \
	echo "log_file: 'equivalence.log'"; \
	} >equivalence.yaml && rm -f equivalence.pass \
	&& $(EQUIV) --config equivalence.yaml >equivalence.out 2>&1; \
	status=$$?; grep -h 'Verdict' equivalence.out; \
	if [ $$status -eq 0 ]; then touch equivalence.pass; else tail -n 20 equivalence.out; exit 1; fi

# A netlist with scan chains is compared in functional mode, with scan enable held low. The
# reference is written again from the RTL without the scan outputs, which the RTL ties low and
# the chains drive, and the netlist copy in result/ must lack them too.
# $(call scan_equivalence,LEVEL,FOLDER,CLOCKS,SCAN ENABLE,SCAN OUTPUTS[,RTL FILES[,BLACK BOXES]])
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
scan_equivalence = mkdir -p $2/result && $(SYNTH) ref --top $1 \
	$(foreach file,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(file)) $(foreach port,$5,--remove-port $(port)) $(foreach box,$7,--blackbox $(box)) \
	--threads $(EQUIV_THREADS) --findings $2/result/reference.findings -o $2/result/reference.v \
	$(or $6,$(RTL_FILES)) >$2/reference.log 2>&1 || { tail -n 20 $2/reference.log; exit 1; }; \
	cd "$$(realpath $2)" && { \
	echo "input_paths:"; \
	echo "  - ['result/reference.v', 'result/reference.v.boxes']"; \
	echo "  - ['result/$1.v', 'result/reference.v.boxes']"; \
	echo "verilog_design1_top: '$1'"; \
	echo "verilog_design2_top: '$1'"; \
	echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach file,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(file)'))]"; \
	echo "mode: replace"; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' result/reference.findings; \
	then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	echo "coarse_cells: true"; \
	echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$3,'$(clock)'))]"; \
	$(if $(word 2,$3),echo "control_rule: off";) \
	echo "constants: {$4: 0}"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	echo "report_json: 'equivalence.json'"; \
	echo "log_file: 'equivalence.log'"; \
	} >equivalence.yaml && rm -f equivalence.pass \
	&& $(EQUIV) --config equivalence.yaml >equivalence.out 2>&1; \
	status=$$?; grep -h 'Verdict' equivalence.out; \
	if [ $$status -eq 0 ]; then touch equivalence.pass; else tail -n 20 equivalence.out; exit 1; fi

.PHONY: eqcheck-subch eqcheck-top eqcheck-placed
eqcheck-subch: equiv-subch
eqcheck-top: equiv-top
eqcheck-placed: equiv-placed

# A mutated copy of a level's RTL against rtl/, both from reset with registers free, as sign-off's mutant
# check compares its mutants. The checker takes a netlist as its second design, so the copy is
# synthesized first. A difference leaves its trace in difference.vcd, and equivalence.pass marks a proof.
# $(call mutant_equivalence,LEVEL,FOLDER,RTL FILES OF THE COPY,CLOCK,RESET)
MUTANT_EQUIV_BUDGET_S ?= 900
mutant_equivalence = mkdir -p $2/result && $(SYNTH) ref --top $1 \
	$(foreach file,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(file)) --threads $(EQUIV_THREADS) \
	--findings $2/result/reference.findings -o $2/result/reference.v $(RTL_FILES) >$2/reference.log 2>&1 \
	|| { tail -n 20 $2/reference.log; exit 1; }; \
	$(SYNTH) tools/synth.tcl top $1 out $2/synth sdc constraints/$1.func.sdc sdc_dir $(SIGNOFF_HOME) \
	libs '$(SYNTH_LIBS)' macro_libs '$(SYNTH_MACRO_LIBS)' lefs '$(SYNTH_LEFS)' dont_use $(CELL_DONT_USE) \
	threads $(EQUIV_THREADS) effort low rtl '$3' >$2/synth.log 2>&1 || { tail -n 30 $2/synth.log; exit 1; }; \
	cp $2/synth/result/$1.v $2/result/$1.v && rm -rf $2/result/stages && cp -r $2/synth/result/stages $2/result/ \
	&& cd "$$(realpath $2)" && { \
	echo "input_paths:"; \
	echo "  - ['result/reference.v', 'result/reference.v.boxes']"; \
	echo "  - ['result/$1.v', 'result/reference.v.boxes']"; \
	echo "verilog_design1_top: '$1'"; \
	echo "verilog_design2_top: '$1'"; \
	echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach file,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(file)'))]"; \
	echo "mode: reset"; \
	echo "registers: free"; \
	echo "reset: {$5: 0}"; \
	echo "reset_cycles: 4"; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' result/reference.findings; \
	then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	echo "coarse_cells: true"; \
	echo "clock: ['$4']"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['result/stages']"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: $(MUTANT_EQUIV_BUDGET_S)"; \
	echo "report_json: 'equivalence.json'"; \
	echo "log_file: 'equivalence.log'"; \
	echo "trace_vcd: 'difference.vcd'"; \
	} >equivalence.yaml && rm -f equivalence.pass difference.vcd \
	&& $(EQUIV) --config equivalence.yaml >equivalence.out 2>&1; \
	status=$$?; grep -h 'Verdict' equivalence.out | tail -n 1; \
	if [ $$status -eq 0 ]; then touch equivalence.pass; fi
