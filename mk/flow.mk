OPENROAD ?= openroad
PYTHON ?= python3
FLOW_DONT_USE ?= $(or $(CELL_DONT_USE),build/cells/dont_use.txt)
FLOW_VERSION = $(or $(PNR_VERSION),true)

FLOW_NETLIST_rdp_subch ?= build/rdp_subch/synth/result/rdp_subch.v
FLOW_NETLIST_lepus_rdp ?= build/lepus_rdp/synth/result/lepus_rdp.v
FLOW_SDC_rdp_subch ?= constraints/rdp_subch.func.sdc
FLOW_SDC_lepus_rdp ?= constraints/lepus_rdp.func.sdc
FLOW_CONSTRAINTS_rdp_subch ?= $(FLOW_SDC_rdp_subch) constraints/rdp_subch.ports.sdc
FLOW_CONSTRAINTS_lepus_rdp ?= $(FLOW_SDC_lepus_rdp) constraints/lepus_rdp.ports.sdc

ABSTRACT_DIR := build/rdp_subch/abstract
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/rdp_subch.lef $(ABSTRACT_DIR)/rdp_subch_slow.lib $(ABSTRACT_DIR)/rdp_subch_fast.lib

# The top is laid out on the routed partition's views, which its stamps hold by content.
SUBCH_VIEWS := build/rdp_subch/views
TOP_BLOCK_VIEWS := $(SUBCH_VIEWS)/rdp_subch.lef $(SUBCH_VIEWS)/rdp_subch_slow.lib $(SUBCH_VIEWS)/rdp_subch_fast.lib

# Level-specific stages live in flow/LEVEL/, shared ones in flow/.
flow_script = $(or $(FLOW_SCRIPT_$(2)),$(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl))

FLOW_EXTRA_floorplan := flow/scan_swap.tcl
FLOW_EXTRA_pins := flow/pins.tcl
FLOW_EXTRA_global_place := flow/scan_stitch.tcl flow/scan_enable_tree.tcl
FLOW_EXTRA_lepus_rdp := $(TOP_BLOCK_VIEWS) flow/lepus_rdp/partitions.tcl flow/lepus_rdp/settings_1_3.tcl
FLOW_EXTRA_rdp_subch_floorplan = $(FLOW_NETLIST_rdp_subch)
FLOW_EXTRA_lepus_rdp_floorplan = $(FLOW_NETLIST_lepus_rdp)

# The router's own settings, if any, stand in a hook file that every stage sources.
FLOW_HOOKS ?= tools/flow_hooks.tcl
export FLOW_HOOKS
FLOW_HOOK_FILE = $(wildcard $(FLOW_HOOKS))

flow_inputs = $(call flow_script,$(1),$(2)) flow/open.tcl flow/procs.tcl flow/$(1)/settings.tcl $(FLOW_CONSTRAINTS_$(1)) \
	$(FLOW_DONT_USE) $(FLOW_EXTRA_$(1)) $(FLOW_EXTRA_$(2)) $(FLOW_EXTRA_$(1)_$(2)) $(FLOW_HOOK_FILE)

# The top's settings follow the release's layout.
FLOW_LEVEL_ENV_lepus_rdp = TOP_LAYOUT=$(TOP_LAYOUT)

# $(call flow_run,LEVEL,SCRIPT,LOG,VARIABLES)
flow_run = mkdir -p build/$(1)/logs && DESIGN=$(1) NETLIST=$(FLOW_NETLIST_$(1)) SDC=$(FLOW_SDC_$(1)) \
	DONT_USE_LIST=$(FLOW_DONT_USE) $(FLOW_LEVEL_ENV_$(1)) $(4) $(PNR) $(2) >build/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }

# Each stage reads the previous stage's database and writes its own, as .odb and .def. It is redone
# when the content of its inputs changes, the previous database included.
# $(1) level, $(2) stage, $(3) previous stage
define flow_stage
FLOW_INPUTS_$(1)_$(2) = $$(call flow_inputs,$(1),$(2)) $(if $(3),build/$(1)/$(3).odb)
FLOW_SETTINGS_$(1)_$(2) = $(1) $(2) $$(FLOW_NETLIST_$(1)) $$(FLOW_SDC_$(1)) $$(FLOW_DONT_USE)$$(if $$(FLOW_ENV_$(2)), $$(FLOW_ENV_$(2)))$$(if $$(FLOW_LEVEL_ENV_$(1)), $$(FLOW_LEVEL_ENV_$(1)))
FLOW_VARIABLES_$(1)_$(2) = FLOW_INPUT=$(if $(3),build/$(1)/$(3).odb) FLOW_OUTPUT=build/$(1)/$(2) $$(FLOW_ENV_$(2))

build/$(1)/stamps/$(2).sha: FORCE $$(FLOW_INPUTS_$(1)_$(2))
	@$$(call stamp,$$@,$$(FLOW_INPUTS_$(1)_$(2)),$$(FLOW_SETTINGS_$(1)_$(2)),$$(FLOW_VERSION))

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sha
	@echo "$(1): $(2)"
	@$$(call flow_run,$(1),$$(call flow_script,$(1),$(2)),$(2),$$(FLOW_VARIABLES_$(1)_$(2)))
	@grep -h '^outline:\|^macro\|^scan \|^hold strip\|: worst setup slack\|^router violations\|^rows not filled\|^antenna violations' \
		build/$(1)/logs/$(2).log || true

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/$(2).odb
endef

FLOW_STAGES := floorplan macros pins tapcell pdn global_place resize detail_place
$(foreach level,rdp_subch lepus_rdp,$(eval $(call flow_stage,$(level),floorplan,)))
$(foreach level,rdp_subch lepus_rdp,$(eval $(call flow_stage,$(level),macros,floorplan)))
$(foreach level,rdp_subch lepus_rdp,$(eval $(call flow_stage,$(level),pins,macros)))
$(foreach level,rdp_subch lepus_rdp,$(eval $(call flow_stage,$(level),tapcell,pins)))
$(foreach level,rdp_subch lepus_rdp,$(eval $(call flow_stage,$(level),pdn,tapcell)))
$(foreach level,rdp_subch lepus_rdp,$(eval $(call flow_stage,$(level),global_place,pdn)))
$(foreach level,rdp_subch lepus_rdp,$(eval $(call flow_stage,$(level),resize,global_place)))
$(foreach level,rdp_subch lepus_rdp,$(eval $(call flow_stage,$(level),detail_place,resize)))

.PHONY: rdp_subch-place lepus_rdp-place
rdp_subch-place: build/rdp_subch/detail_place.odb
lepus_rdp-place: build/lepus_rdp/detail_place.odb

# clock tree and routing of the partition
# The tree and global-route stages repair both corners in one session. Stages after the tree read
# the constraints with the tree built, so that port budgets count from its mean arrival.
FLOW_ENV_cts := CORNERS='slow fast'
FLOW_ENV_global_route := CORNERS='slow fast' CLOCK_TREE_BUILT=1
FLOW_ENV_detail_route := CLOCK_TREE_BUILT=1
FLOW_ENV_final := CLOCK_TREE_BUILT=1

$(eval $(call flow_stage,rdp_subch,cts,detail_place))
$(eval $(call flow_stage,rdp_subch,global_route,cts))
$(eval $(call flow_stage,rdp_subch,detail_route,global_route))
$(eval $(call flow_stage,rdp_subch,final,detail_route))

build/rdp_subch/final.def build/rdp_subch/final.v: build/rdp_subch/final.odb ;

# routed timing and parasitics
# Each corner is timed in a session of its own on extracted parasitics, as sign-off times it. The
# same sessions write the parasitics and the constraints of the hand-off.
SUBCH_REPORTS := build/rdp_subch/reports/final_summary_slow.txt build/rdp_subch/reports/final_summary_fast.txt
REPORT_INPUTS = flow/report.tcl flow/open.tcl flow/procs.tcl flow/rdp_subch/settings.tcl $(FLOW_CONSTRAINTS_rdp_subch) \
	$(FLOW_DONT_USE) build/rdp_subch/final.odb $(FLOW_HOOK_FILE)
REPORT_VARIABLES := FLOW_INPUT=build/rdp_subch/final.odb FLOW_OUTPUT=build/rdp_subch/final VIEWS_DIR=$(SUBCH_VIEWS) \
	CLOCK_TREE_BUILT=1

build/rdp_subch/stamps/report.sha: FORCE $(REPORT_INPUTS)
	@$(call stamp,$@,$(REPORT_INPUTS),report $(FLOW_SDC_rdp_subch) $(REPORT_VARIABLES),$(FLOW_VERSION))

build/rdp_subch/reports/final_summary_slow.txt $(SUBCH_VIEWS)/rdp_subch_slow.spef $(SUBCH_VIEWS)/rdp_subch.sdc &: \
		build/rdp_subch/stamps/report.sha
	@echo "rdp_subch: report, slow"
	@$(call flow_run,rdp_subch,flow/report.tcl,report_slow,$(REPORT_VARIABLES) CORNER=slow WRITE_SDC=1)
	@grep -h ': worst setup slack' build/rdp_subch/logs/report_slow.log

build/rdp_subch/reports/final_summary_fast.txt $(SUBCH_VIEWS)/rdp_subch_fast.spef &: build/rdp_subch/stamps/report.sha
	@echo "rdp_subch: report, fast"
	@$(call flow_run,rdp_subch,flow/report.tcl,report_fast,$(REPORT_VARIABLES) CORNER=fast)
	@grep -h ': worst setup slack' build/rdp_subch/logs/report_fast.log

.PHONY: rdp_subch-route rdp_subch-final
rdp_subch-route: build/rdp_subch/detail_route.odb
rdp_subch-final: build/rdp_subch/final.odb $(SUBCH_REPORTS)

# GDS
# The routed DEF is streamed with the platform's layer map and the cells kept as instances. The kit
# ships no layout of the rank-store macro, which stays a black box of its LEF pins.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SUBCH_GDS_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeram7_64x256.lef
SUBCH_GDS_CELLS := $(foreach tag,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_INPUTS = scripts/merge_gds.py $(ASAP7)/KLayout/asap7.lyt $(SUBCH_GDS_LEFS) $(SUBCH_GDS_CELLS) build/rdp_subch/final.def
gds_merge = $(KLAYOUT_PYTHON) scripts/merge_gds.py build/rdp_subch/final.def -o build/rdp_subch/final.gds \
	--tech $(ASAP7)/KLayout/asap7.lyt $(foreach file,$(SUBCH_GDS_LEFS),--lef $(file)) \
	$(foreach file,$(SUBCH_GDS_CELLS),--gds $(file)) --black-box fakeram7_64x256

build/rdp_subch/stamps/gds.sha: FORCE build/rdp_subch/final.def
	@$(call stamp,$@,$(GDS_INPUTS),$(gds_merge),$(KLAYOUT_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null || true)

build/rdp_subch/final.gds: build/rdp_subch/stamps/gds.sha
	@echo "rdp_subch: gds"
	@$(gds_merge) >build/rdp_subch/logs/gds.log 2>&1 || { tail -n 20 build/rdp_subch/logs/gds.log; exit 1; }
	@cat build/rdp_subch/logs/gds.log

.PHONY: rdp_subch-gds
rdp_subch-gds: build/rdp_subch/final.gds

# partition abstract
# The LEF and each corner's timing view come from the placed partition, one session a corner, from
# the constraints without the driving cell and with scan_en timed.
ABSTRACT_INPUTS = flow/abstract.tcl flow/open.tcl flow/procs.tcl flow/rdp_subch/settings.tcl $(FLOW_CONSTRAINTS_rdp_subch) \
	build/rdp_subch/detail_place.odb $(FLOW_HOOK_FILE)

build/rdp_subch/stamps/abstract.sha: FORCE $(ABSTRACT_INPUTS)
	@$(call stamp,$@,$(ABSTRACT_INPUTS),abstract $(FLOW_SDC_rdp_subch),$(FLOW_VERSION))

ABSTRACT_VARIABLES := FLOW_INPUT=build/rdp_subch/detail_place.odb ABSTRACT_DIR=$(ABSTRACT_DIR) \
	WITHOUT_DRIVING_CELL=1 SCAN_ENABLE_FREE=1

$(ABSTRACT_DIR)/rdp_subch.lef $(ABSTRACT_DIR)/rdp_subch_slow.lib &: build/rdp_subch/stamps/abstract.sha
	@echo "rdp_subch: abstract, slow"
	@$(call flow_run,rdp_subch,flow/abstract.tcl,abstract_slow,$(ABSTRACT_VARIABLES) CORNER=slow WRITE_LEF=1)

$(ABSTRACT_DIR)/rdp_subch_fast.lib: build/rdp_subch/stamps/abstract.sha
	@echo "rdp_subch: abstract, fast"
	@$(call flow_run,rdp_subch,flow/abstract.tcl,abstract_fast,$(ABSTRACT_VARIABLES) CORNER=fast)

.PHONY: rdp_subch-abstract
rdp_subch-abstract: $(ABSTRACT_VIEWS)

# floorplan check
# The partition is held to the outline targets of the specification (Outline): 52% starting
# utilization, 2.3:1, and the frozen die.
FLOORPLAN_TARGETS_rdp_subch := --utilization 52 --aspect-ratio 2.3 --die 213.354x93.960 --netlist $(FLOW_NETLIST_rdp_subch)

# $(1) level, $(2) stage
define flow_check
build/$(1)/$(2)_check.txt: build/$(1)/$(2).odb scripts/check_floorplan.py signoff/$(1).limits.toml $$(FLOW_NETLIST_$(1))
	@$$(PYTHON) scripts/check_floorplan.py --design $(1) --def build/$(1)/$(2).def \
		--settings build/$(1)/settings.json --limits signoff/$(1).limits.toml $$(FLOORPLAN_TARGETS_$(1)) >$$@.part \
		|| { cat $$@.part; rm -f $$@.part; exit 1; }
	@grep -h 'FIGURE utilization\|FIGURE starting\|FIGURE core_aspect\|FIGURE chains\|CHECK' $$@.part
	@mv $$@.part $$@
endef
$(foreach level,rdp_subch lepus_rdp,$(foreach stage,global_place detail_place,\
	$(eval $(call flow_check,$(level),$(stage)))))

# pictures
build/%/placed.png: build/%/detail_place.odb flow/picture.tcl
	@mkdir -p build/$*/logs
	@DESIGN=$* DEF=build/$*/detail_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >build/$*/logs/picture.log 2>&1 \
		|| { tail -n 20 build/$*/logs/picture.log; exit 1; }

build/%/routed.png: build/%/final.odb flow/picture.tcl
	@mkdir -p build/$*/logs
	@DESIGN=$* DEF=build/$*/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >build/$*/logs/routed_picture.log 2>&1 \
		|| { tail -n 20 build/$*/logs/routed_picture.log; exit 1; }

.PHONY: flow-pictures flow-checks flow-ci rdp_subch-pictures
flow-pictures: build/rdp_subch/placed.png build/lepus_rdp/placed.png
rdp_subch-pictures: build/rdp_subch/placed.png build/rdp_subch/routed.png
flow-checks: build/rdp_subch/detail_place_check.txt build/lepus_rdp/detail_place_check.txt

# CI takes the partition through global placement, which stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply pin, and then holds
# it to the floorplan and scan targets.
flow-ci: build/rdp_subch/global_place_check.txt

# clock tree and routing of the top
$(eval $(call flow_stage,lepus_rdp,cts,detail_place))
$(eval $(call flow_stage,lepus_rdp,global_route,cts))
$(eval $(call flow_stage,lepus_rdp,detail_route,global_route))

# hold ECO of the routed top
# Each corner is timed alone on its extracted wires, as sign-off times it, and the endpoints that
# miss hold there get hold buffers, which are placed and routed into the routed database.
FLOW_SCRIPT_eco_slow := flow/eco_hold.tcl
FLOW_SCRIPT_eco_typical := flow/eco_hold.tcl
FLOW_SCRIPT_eco_fast := flow/eco_hold.tcl
FLOW_ENV_eco_slow := CLOCK_TREE_BUILT=1 CORNER=slow
FLOW_ENV_eco_typical := CLOCK_TREE_BUILT=1 CORNER=typical
FLOW_ENV_eco_fast := CLOCK_TREE_BUILT=1 CORNER=fast
FLOW_EXTRA_eco_typical = $(SUBCH_VIEWS)/rdp_subch_typical.lib
$(eval $(call flow_stage,lepus_rdp,eco_slow,detail_route))
$(eval $(call flow_stage,lepus_rdp,eco_typical,eco_slow))
$(eval $(call flow_stage,lepus_rdp,eco_fast,eco_typical))
$(eval $(call flow_stage,lepus_rdp,final,eco_fast))

build/lepus_rdp/final.def build/lepus_rdp/final.v: build/lepus_rdp/final.odb ;

.PHONY: lepus_rdp-route lepus_rdp-final
lepus_rdp-route: build/lepus_rdp/detail_route.odb

# routed timing, parasitics and hand-off views of the top
# As at the partition, each corner is timed in a session of its own on extracted parasitics, which
# the same session writes for the hand-off.
TOP_VIEWS := build/lepus_rdp/views
TOP_REPORTS := build/lepus_rdp/reports/final_summary_slow.txt build/lepus_rdp/reports/final_summary_fast.txt
TOP_REPORT_INPUTS = flow/report.tcl flow/open.tcl flow/procs.tcl flow/lepus_rdp/settings.tcl $(FLOW_CONSTRAINTS_lepus_rdp) \
	$(FLOW_DONT_USE) $(TOP_BLOCK_VIEWS) build/lepus_rdp/$(TOP_FINAL).odb $(FLOW_HOOK_FILE)
TOP_REPORT_VARIABLES := FLOW_INPUT=build/lepus_rdp/$(TOP_FINAL).odb FLOW_OUTPUT=build/lepus_rdp/final VIEWS_DIR=$(TOP_VIEWS) \
	CLOCK_TREE_BUILT=1

build/lepus_rdp/stamps/report.sha: FORCE $(TOP_REPORT_INPUTS)
	@$(call stamp,$@,$(TOP_REPORT_INPUTS),report $(FLOW_SDC_lepus_rdp) $(TOP_REPORT_VARIABLES),$(FLOW_VERSION))

build/lepus_rdp/reports/final_summary_slow.txt $(TOP_VIEWS)/lepus_rdp_slow.spef $(TOP_VIEWS)/lepus_rdp.sdc &: \
		build/lepus_rdp/stamps/report.sha
	@echo "lepus_rdp: report, slow"
	@$(call flow_run,lepus_rdp,flow/report.tcl,report_slow,$(TOP_REPORT_VARIABLES) CORNER=slow WRITE_SDC=1)
	@grep -h ': worst setup slack' build/lepus_rdp/logs/report_slow.log

build/lepus_rdp/reports/final_summary_fast.txt $(TOP_VIEWS)/lepus_rdp_fast.spef &: build/lepus_rdp/stamps/report.sha
	@echo "lepus_rdp: report, fast"
	@$(call flow_run,lepus_rdp,flow/report.tcl,report_fast,$(TOP_REPORT_VARIABLES) CORNER=fast)
	@grep -h ': worst setup slack' build/lepus_rdp/logs/report_fast.log

lepus_rdp-final: build/lepus_rdp/$(TOP_FINAL).odb $(TOP_REPORTS)

# GDS of the top
# The partitions are placed as instances of their own routed GDS, which replaces their LEF view.
# The layer map reads a relative LEF path from the DEF's folder, so the partition's is made absolute.
# The GDS is named after the last layout stage, final or the ECO's.
TOP_GDS_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(abspath $(SUBCH_VIEWS)/rdp_subch.lef)
TOP_GDS_LAYOUTS := $(SUBCH_GDS_CELLS) build/rdp_subch/final.gds
TOP_GDS := build/lepus_rdp/$(TOP_FINAL).gds
TOP_GDS_INPUTS = scripts/merge_gds.py $(ASAP7)/KLayout/asap7.lyt $(TOP_GDS_LEFS) $(TOP_GDS_LAYOUTS) build/lepus_rdp/$(TOP_FINAL).def
top_gds_merge = $(KLAYOUT_PYTHON) scripts/merge_gds.py build/lepus_rdp/$(TOP_FINAL).def -o $(TOP_GDS) \
	--tech $(ASAP7)/KLayout/asap7.lyt $(foreach file,$(TOP_GDS_LEFS),--lef $(file)) \
	$(foreach file,$(TOP_GDS_LAYOUTS),--gds $(file))

build/lepus_rdp/stamps/$(TOP_FINAL)_gds.sha: FORCE build/lepus_rdp/$(TOP_FINAL).def build/rdp_subch/final.gds
	@$(call stamp,$@,$(TOP_GDS_INPUTS),$(top_gds_merge),$(KLAYOUT_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null || true)

$(TOP_GDS): build/lepus_rdp/stamps/$(TOP_FINAL)_gds.sha
	@echo "lepus_rdp: gds of $(TOP_FINAL)"
	@$(top_gds_merge) >build/lepus_rdp/logs/$(TOP_FINAL)_gds.log 2>&1 || { tail -n 20 build/lepus_rdp/logs/$(TOP_FINAL)_gds.log; exit 1; }
	@cat build/lepus_rdp/logs/$(TOP_FINAL)_gds.log

.PHONY: lepus_rdp-gds lepus_rdp-pictures
lepus_rdp-gds: $(TOP_GDS)
lepus_rdp-pictures: build/lepus_rdp/placed.png build/lepus_rdp/routed.png

# flat timing across the hierarchy
# Both levels' routed netlists are linked into one design, with each level's extracted parasitics,
# and timed at each corner in a session of its own by the static timer alone.
FLAT_STA ?= sta
FLAT_INPUTS = flow/flat_timing.tcl $(FLOW_CONSTRAINTS_lepus_rdp) $(TOP_VIEWS)/lepus_rdp.v $(SUBCH_VIEWS)/rdp_subch.v
# $(call flat_run,CORNER,MODE)
flat_run = mkdir -p build/lepus_rdp/logs build/lepus_rdp/reports && CORNER=$(1) MODE=$(2) PLATFORM=$(ASAP7) \
	TOP_NETLIST=$(TOP_VIEWS)/lepus_rdp.v TOP_SPEF=$(TOP_VIEWS)/lepus_rdp_$(1).spef \
	PARTITION_NETLIST=$(SUBCH_VIEWS)/rdp_subch.v PARTITION_SPEF=$(SUBCH_VIEWS)/rdp_subch_$(1).spef \
	REPORT=build/lepus_rdp/reports/flat_$(2)_$(1).txt SDC=constraints/lepus_rdp.$(2).sdc \
	$(FLAT_STA) -no_splash -exit flow/flat_timing.tcl >build/lepus_rdp/logs/flat_$(2)_$(1).log 2>&1

.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS) $(foreach corner,slow fast,$(TOP_VIEWS)/lepus_rdp_$(corner).spef $(SUBCH_VIEWS)/rdp_subch_$(corner).spef)
	@rm -f build/lepus_rdp/logs/flat_*.status; \
	for run in func_slow func_fast shift_slow shift_fast; do \
		mode=$${run%_*}; corner=$${run#*_}; \
		{ $(call flat_run,$${corner},$${mode}); echo $$? >build/lepus_rdp/logs/flat_$$run.status; } & \
	done; wait; \
	status=0; for run in func_slow func_fast shift_slow shift_fast; do \
		grep -h '^flat ' build/lepus_rdp/logs/flat_$$run.log \
			|| { echo "flat $$run: no result in build/lepus_rdp/logs/flat_$$run.log"; status=1; }; \
		[ "$$(cat build/lepus_rdp/logs/flat_$$run.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: PASS"
