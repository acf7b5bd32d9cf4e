ifndef SIM_TOOL_NETLIST_RUN
include tools/sim.mk
endif

PYTHON ?= python3
CELLS_DIR ?= build/cells
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
CHECK_NETLIST_rdp_subch ?= build/rdp_subch/final.v
CHECK_NETLIST_lepus_rdp ?= build/lepus_rdp/$(TOP_FINAL).v

# levels
# LEVEL=rdp_subch or LEVEL=lepus_rdp picks one. Without it the routed levels present are checked,
# and the top joins once its routed netlist exists.
CHECK_LEVELS = $(strip rdp_subch $(if $(wildcard $(CHECK_NETLIST_lepus_rdp)),lepus_rdp))
check_levels = $(or $(LEVEL),$(CHECK_LEVELS))
check_top_note = $(if $(or $(LEVEL),$(wildcard $(CHECK_NETLIST_lepus_rdp))),true, \
	echo "INFO no routed top netlist $(CHECK_NETLIST_lepus_rdp) yet, so only the partition is checked")

# $(call check_all,TARGET PREFIX,LEVELS,VERDICT WORD) runs each level's target and closes on one verdict
define check_all
	@status=0; \
	for level in $2; do \
		echo "level $$level"; \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s $1-$$level || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "$3 PASS at $2"; else echo "$3 FAIL at $2"; fi; \
	exit $$status
endef

# $(call check_netlist,NETLIST,COPY) copies a routed netlist without its fill and tap cells
check_netlist = test -s $1 || { echo "ERROR no netlist $1"; exit 1; }; \
	mkdir -p $(dir $2) && $(PYTHON) scripts/trim_netlist.py $1 -o $2 \
	$(foreach cell,$(PHYSICAL_CELLS),--drop-cell '$(cell)') >$2.log 2>&1 \
	|| { cat $2.log; echo "ERROR $1 was not copied"; exit 1; }

# $(call check_sim,FOLDER,TOP,JUDGE) runs a testbench from FOLDER/files.f and judges its log
check_sim = status=0; $(call SIM_TOOL_NETLIST_RUN,$1/files.f,$2,$(CHECK_SEED),$(CHECK_THREADS)) >$1/sim.log 2>&1 \
	|| { status=$$$$?; grep -m 20 -i 'error' $1/sim.log; }; $3 --exit-status $$$$status $1/sim.log

# cell models
# The kit models its R cells only. The L and SL cells have the same functions and pins, so every
# model file is also written under their names.
SIM_KIT_MODELS := $(sort $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SIM_CELL_DIR := $(CHECKS_DIR)/cells
SIM_MACRO_MODELS := model/fakeram7_64x256.sv

$(SIM_CELL_DIR)/models.f: $(SIM_KIT_MODELS)
	@test -n "$(SIM_KIT_MODELS)" || { echo "ERROR no cell models in $(ASAP7)/verilog/stdcell"; exit 1; }
	@mkdir -p $(SIM_CELL_DIR) && rm -f $@.part
	@for flavour in R L SL; do \
		for file in $(SIM_KIT_MODELS); do \
			copy=$(SIM_CELL_DIR)/$$flavour.$$(basename $$file); \
			sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$file >$$copy.$$$$ && mv $$copy.$$$$ $$copy || exit 1; \
			echo $(SIM_CELL_DIR)/$$flavour.$$(basename $$file) >>$@.part; \
		done; \
	done
	@mv $@.part $@

# scan shift
# Every chain is traced in the netlist, then shifted in shift mode with scan_en high and both
# clocks at 10 ns. The top reads the partition's netlist for its eight instances.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_LEVELS_rdp_subch := rdp_subch
SCAN_LEVELS_lepus_rdp := rdp_subch lepus_rdp
SCAN_LOWER_lepus_rdp := rdp_subch
SCAN_PARTITIONS_lepus_rdp := $(addprefix u_subch,0 1 2 3 4 5 6 7)
SCAN_RESETS_rdp_subch := rst_dfi_n
SCAN_RESETS_lepus_rdp := rst_dfi_n rst_apb_n
# spare flops stand on no chain, with their inputs tied low
SCAN_UNCHAINED_lepus_rdp := spare_*
SCAN_STITCH_LOG_rdp_subch ?= build/rdp_subch/logs/global_place.log
# The ECO adds a register to a chain and prints the chains it traced on its database afterwards.
SCAN_STITCH_LOG_lepus_rdp ?= build/lepus_rdp/logs/$(if $(filter final eco2,$(TOP_FINAL)),global_place,$(TOP_FINAL)).log

define scan_rules
.PHONY: scan-sim-$1
scan-sim-$1: $(SIM_CELL_DIR)/models.f
	@$(foreach level,$(SCAN_LEVELS_$1),$(call check_netlist,$(CHECK_NETLIST_$(level)),$(SCAN_DIR)/$1/$(level).v);)
	@$(PYTHON) scripts/scan_chains.py bench $(foreach level,$(SCAN_LEVELS_$1),$(SCAN_DIR)/$1/$(level).v) \
		--top $1 $(foreach lower,$(SCAN_LOWER_$1),--lower $(lower)) \
		$(foreach name,$(SCAN_PARTITIONS_$1),--lower-instance $(name)) \
		$$(foreach file,$$(shell cat $(SIM_CELL_DIR)/models.f) $(SIM_MACRO_MODELS),--models $$(file)) \
		--clock clk_dfi --clock clk_apb --enable scan_en $(foreach port,$(SCAN_RESETS_$1),--hold "$(port)=1'b1") \
		$(foreach pattern,$(SCAN_UNCHAINED_$1),--unchained '$(pattern)') \
		--seed $(CHECK_SEED) \
		$$(if $$(wildcard $(SCAN_STITCH_LOG_$1)),--stitch-log $(SCAN_STITCH_LOG_$1)) \
		--out $(SCAN_DIR)/$1 >$(SCAN_DIR)/$1/chains.txt || { cat $(SCAN_DIR)/$1/chains.txt; exit 1; }
	@$$(if $$(wildcard $(SCAN_STITCH_LOG_$1)),echo "INFO chain lengths agree with $(SCAN_STITCH_LOG_$1)", \
		echo "INFO no stitch log $(SCAN_STITCH_LOG_$1), chain lengths come from the netlist alone")
	@{ sed 's|^|$(CURDIR)/|' $(SIM_CELL_DIR)/models.f; printf '%s\n' $(abspath $(SIM_MACRO_MODELS)) \
		$(foreach level,$(SCAN_LEVELS_$1),$(abspath $(SCAN_DIR)/$1/$(level).v)) $(abspath $(SCAN_DIR)/$1/scan_tb.sv); } \
		>$(SCAN_DIR)/$1/files.f
	@$(call check_sim,$(SCAN_DIR)/$1,scan_tb,$(PYTHON) scripts/scan_chains.py judge --chains $(SCAN_DIR)/$1/chains.json)
endef

$(foreach level,rdp_subch lepus_rdp,$(eval $(call scan_rules,$(level))))

.PHONY: scan-sim
scan-sim:
	@$(check_top_note)
	$(call check_all,scan-sim,$(check_levels),SCAN)

# outputs after reset
# The partition's routed netlist and the top's RTL start from unknown values everywhere, the SRAM
# contents included, and are reset with the shortest pulse the interface allows. A watch on an
# output starts once its domain has left reset, or once sts_ready has risen for the codes.
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_RESET_CYCLES ?= 4
XPROP_CYCLES ?= 200

XPROP_FILES_rdp_subch = $(shell cat $(SIM_CELL_DIR)/models.f) $(SIM_MACRO_MODELS) $(XPROP_DIR)/rdp_subch/rdp_subch.v
XPROP_ARGUMENTS_rdp_subch := --ports $(XPROP_DIR)/rdp_subch/rdp_subch.v --clock clk_dfi=0.909 --reset rst_dfi_n=clk_dfi \
	--hold cfg_enable=1 --hold "cfg_kp=2'd1" --hold "cfg_ki=2'd1" \
	$(foreach port,dfi_rddata_valid ana_gate_en mem_ack sts_ready sts_retrain sts_preamble_miss \
		sts_queue_overflow,--watch $(port)=rst_dfi_n) \
	$(foreach port,ana_dqs_delay ana_gate_code ana_dq_trim,--watch $(port)=sts_ready)

# Each domain of the top leaves reset five cycles of its clock after the pin, or one cycle later.
XPROP_FILES_lepus_rdp = $(SIM_CLOCK_GATE) $(SIM_MACRO_MODELS) $(TOP_RTL_FILES)
XPROP_ARGUMENTS_lepus_rdp := --ports rtl/lepus_rdp.sv --header --clock clk_dfi=0.909 --clock clk_apb=10 \
	--reset rst_dfi_n=clk_dfi:6 --reset rst_apb_n=clk_apb:6 \
	$(foreach port,dfi_rddata_valid ana_gate_en dfi_init_complete,--watch $(port)=rst_dfi_n) \
	$(foreach port,apb_pready apb_pslverr,--watch $(port)=rst_apb_n)

define xprop_rules
.PHONY: xprop-sim-$1
xprop-sim-$1: $(SIM_CELL_DIR)/models.f
	@mkdir -p $(XPROP_DIR)/$1
	@$(if $(filter rdp_subch,$1),$(call check_netlist,$(CHECK_NETLIST_rdp_subch),$(XPROP_DIR)/rdp_subch/rdp_subch.v))
	@$(PYTHON) scripts/xprop_bench.py bench --top $1 $$(XPROP_ARGUMENTS_$1) \
		--reset-cycles $(XPROP_RESET_CYCLES) --cycles $(XPROP_CYCLES) --out $(XPROP_DIR)/$1
	@printf '%s\n' $$(abspath $$(XPROP_FILES_$1) $(XPROP_DIR)/$1/xprop_tb.sv) >$(XPROP_DIR)/$1/files.f
	@$(call check_sim,$(XPROP_DIR)/$1,xprop_tb,$(PYTHON) scripts/xprop_bench.py judge --watches $(XPROP_DIR)/$1/watches.json)
endef

$(foreach level,rdp_subch lepus_rdp,$(eval $(call xprop_rules,$(level))))

.PHONY: xprop-sim
xprop-sim:
	$(call check_all,xprop-sim,$(or $(LEVEL),rdp_subch lepus_rdp),XPROP)

# static drop of both levels
# The requirements share 2% of the supply between the levels, and the drops add.
IR_REPORT_rdp_subch ?= build/signoff/rdp_subch/report.json
IR_REPORT_lepus_rdp ?= build/signoff/$(TOP_SIGNOFF)/report.json
IR_LIMIT_PCT ?= 2.0

.PHONY: ir-sum
ir-sum:
	@$(PYTHON) scripts/ir_sum.py --partition $(IR_REPORT_rdp_subch) --top $(IR_REPORT_lepus_rdp) \
		--top-name $(TOP_SIGNOFF_NAME) --limit $(IR_LIMIT_PCT)

# sign-off's IR model of a level taken apart by layer at its worst node
# Sign-off's own script for each net is run again with the grid written out as a resistor netlist,
# which scripts/ir_layers.py solves and follows back to a feed point. Not part of make signoff.
IR_LAYERS_LEVEL ?= lepus_rdp
IR_LAYERS_SIGNOFF ?= build/signoff/$(IR_LAYERS_LEVEL)/ir
IR_LAYERS_DIR ?= build/$(IR_LAYERS_LEVEL)/ir_layers

.PHONY: ir-layers
ir-layers:
	@mkdir -p $(IR_LAYERS_DIR); status=0; \
	for net in VDD VSS; do \
		test -s $(IR_LAYERS_SIGNOFF)/$$net.tcl || { echo "ERROR no sign-off script $(IR_LAYERS_SIGNOFF)/$$net.tcl"; status=1; continue; }; \
		sed -e 's|^set ::so::here .*|set ::so::here "$(abspath $(IR_LAYERS_DIR))"|' \
			-e 's|^analyze_power_grid .*|&\nwrite_pg_spice -net $$::so::net $$::so::stem.sp|' \
			$(IR_LAYERS_SIGNOFF)/$$net.tcl >$(IR_LAYERS_DIR)/$$net.tcl; \
		( cd $(IR_LAYERS_DIR) && $(OPENROAD) -no_splash -no_init -threads 1 -exit $$net.tcl >$$net.log 2>&1 ); \
		grep -q '^Worstcase IR drop' $(IR_LAYERS_DIR)/$$net.log && test -s $(IR_LAYERS_DIR)/$$net.sp \
			|| { echo "ERROR grid analysis of $$net failed: $(IR_LAYERS_DIR)/$$net.log"; status=1; continue; }; \
		echo "$$net: sign-off script $$(grep -h '^Worstcase IR drop' $(IR_LAYERS_DIR)/$$net.log)"; \
		$(PYTHON) scripts/ir_layers.py $(IR_LAYERS_DIR)/$$net.tcl $(IR_LAYERS_DIR)/$$net.sp \
			$(IR_LAYERS_DIR)/$$net.voltage.csv >$(IR_LAYERS_DIR)/$$net.txt || status=1; \
		sed -n '1p;/^by layer/,$$p' $(IR_LAYERS_DIR)/$$net.txt; \
	done; \
	exit $$status

# static drop of the top on its own grid
# The router's analyzer solves the routed top at the typical corner, fed at the bumps, and spreads
# each partition's power over the partition's supply pins. IR_GRID_POWER_MW is read from the
# partition's sign-off report unless it is given.
IR_GRID_DB ?= build/lepus_rdp/$(TOP_FINAL).odb
IR_GRID_BUMPS ?= signoff/lepus_rdp.bumps.toml
IR_GRID_DIR ?= build/lepus_rdp/ir_grid/$(basename $(notdir $(IR_GRID_BUMPS)))
IR_GRID_NETS ?= VDD VSS
IR_GRID_PAD ?= 16
IR_GRID_SUPPLY ?= 0.7
IR_GRID_LIMIT_PCT ?= 1.7
IR_GRID_POWER_MW ?=
IR_GRID_LOG = $(IR_GRID_DIR)/ir_grid.log

ir_grid_report_power = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	power = report.get("figures", {}).get("power_mw") if report.get("name") == "rdp_subch" else None; \
	print(power) if isinstance(power, (int, float)) and power > 0 else sys.exit(f"ERROR no power_mw of rdp_subch in {sys.argv[1]}")'

.PHONY: ir-grid
ir-grid:
	@power='$(IR_GRID_POWER_MW)'; source='$(origin IR_GRID_POWER_MW)'; \
	if [ -z "$$power" ]; then \
		source=$(IR_REPORT_rdp_subch); \
		test -s $$source || { echo "ERROR no partition sign-off report $$source"; echo "IR-GRID FAIL"; exit 1; }; \
		power=$$($(ir_grid_report_power) $$source) || { echo "IR-GRID FAIL"; exit 1; }; \
	fi; \
	echo "INFO partition power $$power mW from $$source"; \
	test -s $(IR_GRID_DB) || { echo "ERROR no routed top $(IR_GRID_DB)"; echo "IR-GRID FAIL"; exit 1; }; \
	mkdir -p $(IR_GRID_DIR); status=0; \
	DESIGN=lepus_rdp FLOW_INPUT=$(IR_GRID_DB) CORNER=typical CLOCK_TREE_BUILT=1 NETLIST=$(FLOW_NETLIST_lepus_rdp) \
		SDC=$(FLOW_SDC_lepus_rdp) DONT_USE_LIST=$(FLOW_DONT_USE) IR_GRID_DIR=$(IR_GRID_DIR) \
		IR_GRID_BUMPS=$(IR_GRID_BUMPS) IR_GRID_NETS='$(IR_GRID_NETS)' IR_GRID_PAD=$(IR_GRID_PAD) \
		IR_GRID_SUPPLY=$(IR_GRID_SUPPLY) IR_GRID_LIMIT_PCT=$(IR_GRID_LIMIT_PCT) IR_GRID_POWER_MW=$$power \
		$(PNR) flow/ir_grid.tcl >$(IR_GRID_LOG) 2>&1 || status=$$?; \
	grep -h '^INFO\|^FIGURE\|^IR-GRID' $(IR_GRID_LOG); \
	if [ $$status -eq 0 ] && ! grep -qx 'IR-GRID PASS' $(IR_GRID_LOG); then status=1; fi; \
	if [ $$status -ne 0 ] && ! grep -qx 'IR-GRID FAIL' $(IR_GRID_LOG); then \
		tail -n 5 $(IR_GRID_LOG); echo "IR-GRID FAIL"; fi; \
	exit $$status

# approved cells of the routed netlists
CELLS_MACROS_rdp_subch := fakeram7_64x256
CELLS_MACROS_lepus_rdp := fakeram7_64x256 rdp_subch

define cells_rules
.PHONY: cells-check-$1
cells-check-$1: $(CELLS_DIR)/approved.txt
	@test -s $(CHECK_NETLIST_$1) || { echo "ERROR no netlist $(CHECK_NETLIST_$1)"; echo "CELLS FAIL"; exit 1; }
	@$(PYTHON) scripts/check_cells.py --cells $(CELLS_DIR) $(foreach macro,$(CELLS_MACROS_$1),--macro $(macro)) \
		$(CHECK_NETLIST_$1)
endef

$(foreach level,rdp_subch lepus_rdp,$(eval $(call cells_rules,$(level))))

.PHONY: cells-check
cells-check:
	@$(check_top_note)
	$(call check_all,cells-check,$(check_levels),CELLS)

# clock network slew of the top
# Release 1.3's constraints limit every pin of both clock networks to 60 ps at every corner.
# Sign-off's electrical check reads that limit into its session but judges no clock network pin
# against it, so the flow's timer lists the slew of every such pin, each corner in a session of its
# own on the views' parasitics, and the check holds them to the limit and, at the typical corner,
# to the layout's goal.
CLOCK_SLEW_CORNERS := slow typical fast
CLOCK_SLEW_LIMIT_PS ?= 60
CLOCK_SLEW_GOAL_PS ?= 54
CLOCK_SLEW_REPORTS := $(foreach corner,$(CLOCK_SLEW_CORNERS),build/lepus_rdp/reports/clock_slew_$(corner).txt)
CLOCK_SLEW_STAMPS := $(foreach corner,$(CLOCK_SLEW_CORNERS),build/lepus_rdp/stamps/clock_slew_$(corner).sha)
.SECONDARY: $(CLOCK_SLEW_STAMPS)
CLOCK_SLEW_INPUTS = flow/clock_slew.tcl flow/open.tcl flow/procs.tcl flow/lepus_rdp/settings.tcl \
	flow/lepus_rdp/settings_1_3.tcl $(FLOW_CONSTRAINTS_lepus_rdp) $(FLOW_DONT_USE) $(FLOW_HOOK_FILE) \
	$(SUBCH_VIEWS)/rdp_subch_typical.lib $(TOP_BLOCK_VIEWS) build/lepus_rdp/$(TOP_FINAL).odb

build/lepus_rdp/stamps/clock_slew_%.sha: FORCE $(CLOCK_SLEW_INPUTS) $(TOP_VIEWS)/lepus_rdp_%.spef
	@$(call stamp,$@,$(CLOCK_SLEW_INPUTS) $(TOP_VIEWS)/lepus_rdp_$*.spef,clock slew $* $(TOP_FINAL),$(FLOW_VERSION))

build/lepus_rdp/reports/clock_slew_%.txt: build/lepus_rdp/stamps/clock_slew_%.sha
	@mkdir -p $(dir $@)
	@$(call flow_run,lepus_rdp,flow/clock_slew.tcl,clock_slew_$*,FLOW_INPUT=build/lepus_rdp/$(TOP_FINAL).odb \
		CLOCK_TREE_BUILT=1 CORNER=$* SPEF=$(TOP_VIEWS)/lepus_rdp_$*.spef REPORT=$@)

.PHONY: clock-slew
clock-slew: $(CLOCK_SLEW_REPORTS)
	@$(PYTHON) scripts/clock_slew_check.py $(CLOCK_SLEW_REPORTS) --limit $(CLOCK_SLEW_LIMIT_PS) \
		--goal $(CLOCK_SLEW_GOAL_PS) --goal-corner typical

# clk_dfi trunk segment by segment, at the slow corner on the views' parasitics
.PHONY: trunk-report
trunk-report: build/lepus_rdp/$(TOP_FINAL).odb $(TOP_VIEWS)/lepus_rdp_slow.spef
	@$(call flow_run,lepus_rdp,flow/trunk_report.tcl,trunk_report,FLOW_INPUT=build/lepus_rdp/$(TOP_FINAL).odb \
		CLOCK_TREE_BUILT=1 CORNER=slow SPEF=$(TOP_VIEWS)/lepus_rdp_slow.spef REPORT=build/lepus_rdp/reports/trunk_slow.txt)
	@grep -h '^trunk report' build/lepus_rdp/logs/trunk_report.log
