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

# Level-specific stages live in flow/LEVEL/, shared ones in flow/.
flow_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

FLOW_EXTRA_floorplan := flow/scan_swap.tcl
FLOW_EXTRA_pins := flow/pins.tcl
FLOW_EXTRA_global_place := flow/scan_stitch.tcl flow/scan_enable_tree.tcl
FLOW_EXTRA_lepus_rdp := $(ABSTRACT_VIEWS) flow/lepus_rdp/partitions.tcl
FLOW_EXTRA_rdp_subch_floorplan = $(FLOW_NETLIST_rdp_subch)
FLOW_EXTRA_lepus_rdp_floorplan = $(FLOW_NETLIST_lepus_rdp)

flow_inputs = $(call flow_script,$(1),$(2)) flow/open.tcl flow/procs.tcl flow/$(1)/settings.tcl $(FLOW_CONSTRAINTS_$(1)) \
	$(FLOW_DONT_USE) $(FLOW_EXTRA_$(1)) $(FLOW_EXTRA_$(2)) $(FLOW_EXTRA_$(1)_$(2))

# $(call flow_run,LEVEL,SCRIPT,LOG,VARIABLES)
flow_run = mkdir -p build/$(1)/logs && DESIGN=$(1) NETLIST=$(FLOW_NETLIST_$(1)) SDC=$(FLOW_SDC_$(1)) \
	DONT_USE_LIST=$(FLOW_DONT_USE) $(4) $(PNR) $(2) >build/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }

# Each stage reads the previous stage's database and writes its own, as .odb and .def. It is redone
# when the content of its inputs changes, the previous database included.
# $(1) level, $(2) stage, $(3) previous stage
define flow_stage
FLOW_INPUTS_$(1)_$(2) = $$(call flow_inputs,$(1),$(2)) $(if $(3),build/$(1)/$(3).odb)
FLOW_SETTINGS_$(1)_$(2) = $(1) $(2) $$(FLOW_NETLIST_$(1)) $$(FLOW_SDC_$(1)) $$(FLOW_DONT_USE)
FLOW_VARIABLES_$(1)_$(2) = FLOW_INPUT=$(if $(3),build/$(1)/$(3).odb) FLOW_OUTPUT=build/$(1)/$(2)

build/$(1)/stamps/$(2).sha: FORCE $$(FLOW_INPUTS_$(1)_$(2))
	@$$(call stamp,$$@,$$(FLOW_INPUTS_$(1)_$(2)),$$(FLOW_SETTINGS_$(1)_$(2)),$$(FLOW_VERSION))

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sha
	@echo "$(1): $(2)"
	@$$(call flow_run,$(1),$$(call flow_script,$(1),$(2)),$(2),$$(FLOW_VARIABLES_$(1)_$(2)))
	@grep -h '^outline:\|^macro\|^scan \|^hold strip' build/$(1)/logs/$(2).log || true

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

# partition abstract
# The LEF and each corner's timing view come from the placed partition, one session a corner, from
# the constraints without the driving cell and with scan_en timed.
ABSTRACT_INPUTS = flow/abstract.tcl flow/open.tcl flow/procs.tcl flow/rdp_subch/settings.tcl $(FLOW_CONSTRAINTS_rdp_subch) \
	build/rdp_subch/detail_place.odb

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
# $(1) level, $(2) stage
define flow_check
build/$(1)/$(2)_check.txt: build/$(1)/$(2).odb scripts/check_floorplan.py signoff/$(1).limits.toml
	@$$(PYTHON) scripts/check_floorplan.py --design $(1) --def build/$(1)/$(2).def \
		--settings build/$(1)/settings.json --limits signoff/$(1).limits.toml >$$@.part \
		|| { cat $$@.part; rm -f $$@.part; exit 1; }
	@grep -h 'FIGURE utilization\|FIGURE chains\|CHECK' $$@.part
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

.PHONY: flow-pictures flow-checks flow-ci
flow-pictures: build/rdp_subch/placed.png build/lepus_rdp/placed.png
flow-checks: build/rdp_subch/detail_place_check.txt build/lepus_rdp/detail_place_check.txt

# CI takes the partition through global placement, which stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply pin, and then holds
# it to the floorplan and scan targets.
flow-ci: build/rdp_subch/global_place_check.txt
