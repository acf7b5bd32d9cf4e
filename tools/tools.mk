SYNTH := gatesyn
EQUIV := eqcheck
PNR := laypnr -exit
PNR_VERSION := laypnr --version
SIM := poppy

SYNTH_VERSION := $(SYNTH) --version
SYNTH_EFFORT ?= high

# synthesis of one level: $(call synthesize,LEVEL,FOLDER,SDC,MORE WORDS)
synthesize = mkdir -p $2/result && $(SYNTH) tools/synth.tcl top $1 out $2 sdc $3 sdc_dir $(SIGNOFF_HOME) \
	libs '$(SYNTH_LIBS)' macro_libs '$(SYNTH_MACRO_LIBS)' lefs '$(SYNTH_LEFS)' dont_use $(CELL_DONT_USE) \
	threads $(THREADS) effort $(SYNTH_EFFORT) rtl '$(RTL_FILES)' $4 >$2/synth.log 2>&1 \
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

.PHONY: eqcheck-subch eqcheck-top
eqcheck-subch: equiv-subch
eqcheck-top: equiv-top
