.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS := 8
empty :=
space := $(empty) $(empty)
comma := ,

# build folder
# build/ is a link into the machine's cache, so that results outlive the work tree.
BUILD_CACHE ?= /var/cache/lepus-rdp/build
$(shell test -e build || { mkdir -p $(BUILD_CACHE) && ln -s $(BUILD_CACHE) build; })

# kit
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef
VT_LOGIC := RVT LVT SLVT
VT_SEQUENTIAL := RVT LVT
SYNTH_LIBS := \
	$(foreach vt,$(VT_LOGIC),$(foreach group,AO OA SIMPLE,$(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach vt,$(VT_LOGIC),$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
	$(foreach vt,$(VT_SEQUENTIAL),$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_64x256.lib
SYNTH_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeram7_64x256.lef

# cells without function or timing view, left out of netlist copies
PHYSICAL_CELLS := TAPCELL_* FILLER* DECAP*

# design
# rtl/ stays as frozen at release 1.1. The patches in eco/ are applied in order to copies: change 1
# in build/eco, changes 1 and 2 in build/eco2, changes 1 to 3 in build/eco3, and all four in
# build/eco4, which is the RTL of release 1.6 that both levels are synthesized and laid out from.
# RTL_FILES names that copy.
RTL_ALL := $(sort $(wildcard rtl/*.sv))
RTL_FROZEN_FILES := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
CELL_DONT_USE ?= build/cells/dont_use.txt

ECO_PATCHES := eco/eco1_apb_abandoned.patch
ECO_DIR := build/eco
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/rtl/,$(notdir $(RTL_FROZEN_FILES)))
ECO2_PATCHES := $(ECO_PATCHES) eco/eco2_drain_enable.patch
ECO2_DIR := build/eco2
ECO2_RTL_FILES := $(addprefix $(ECO2_DIR)/rtl/,$(notdir $(RTL_FROZEN_FILES)))
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3_gate_window.patch
ECO3_DIR := build/eco3
ECO3_RTL_FILES := $(addprefix $(ECO3_DIR)/rtl/,$(notdir $(RTL_FROZEN_FILES)))
ECO4_PATCHES := $(ECO3_PATCHES) eco/eco4_preamble_clear.patch
ECO4_DIR := build/eco4
ECO4_RTL_FILES := $(addprefix $(ECO4_DIR)/rtl/,$(notdir $(RTL_FROZEN_FILES)))
RTL_FILES := $(ECO4_RTL_FILES)

# release
# Release 1.6 lays both levels out again from the RTL of all four changes. The top keeps the
# layout flow of release 1.3 (TOP_LAYOUT=1.3). The layouts and sign-off of releases 1.1 to 1.4,
# with the ECO stages of the routed top (mk/eco1.mk, mk/eco2.mk), are made at commit cf53077, and
# those of release 1.5 (signoff/lepus_rdp_r15.toml) at commit 5668642.
# TOP_RTL selects the RTL of the top's bench and reset check: frozen (rtl/), patched (release 1.3),
# patched2 (release 1.4), patched3 (release 1.5) or patched4 (release 1.6).
TOP_FINAL := final
TOP_SIGNOFF := lepus_rdp_r16
TOP_SIGNOFF_NAME := lepus_rdp-r16
TOP_RTL ?= patched4
TOP_LAYOUT := 1.3
TOP_RTL_FILES = $(if $(filter frozen,$(TOP_RTL)),$(RTL_FROZEN_FILES),$(if $(filter patched4,$(TOP_RTL)),$(ECO4_RTL_FILES),$(if $(filter patched3,$(TOP_RTL)),$(ECO3_RTL_FILES),$(if $(filter patched2,$(TOP_RTL)),$(ECO2_RTL_FILES),$(ECO_RTL_FILES)))))

include tools/tools.mk
include $(wildcard mk/cells.mk)
include $(wildcard mk/sim.mk)
include $(wildcard mk/sim_regs.mk)
include $(wildcard mk/mutants.mk)
include $(wildcard mk/flow.mk)
include $(wildcard mk/views.mk)
include $(wildcard mk/ci.mk)
include $(wildcard mk/checks.mk)
include $(wildcard mk/eco.mk)

# content stamps
# A stage depends on a stamp of its inputs, not on their dates. The stamp is a digest of the input
# files, the tool version and the stage's settings, and it is rewritten only when the digest changes.
# $(call stamp,STAMP,FILES,SETTINGS,VERSION COMMAND)
quote = '$(subst ','\'',$1)'
stamp = mkdir -p $(dir $1) && { printf '%s\n' $(call quote,$3); $4; sha256sum $2; } | sha256sum >$1.$$$$.new \
	&& { cmp -s $1.$$$$.new $1 || mv $1.$$$$.new $1; } && rm -f $1.$$$$.new

.PHONY: FORCE
FORCE:

# synthesis of the partition
SUBCH_SYNTH ?= build/rdp_subch/synth
SUBCH_PARAMS ?=
SUBCH_SDC := constraints/rdp_subch.func.sdc
SUBCH_INPUTS := $(RTL_FILES) $(SUBCH_SDC) constraints/rdp_subch.ports.sdc $(SIGNOFF_HOME)/sdc.tcl \
	tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_LEFS) $(CELL_DONT_USE)
subch_synthesis = $(call synthesize,rdp_subch,$(SUBCH_SYNTH),$(SUBCH_SDC),$(if $(SUBCH_PARAMS),params '$(SUBCH_PARAMS)'))

$(SUBCH_SYNTH)/inputs.sha: FORCE $(CELL_DONT_USE) $(RTL_FILES)
	@$(call stamp,$@,$(SUBCH_INPUTS),$(subch_synthesis),$(SYNTH_VERSION))

$(SUBCH_SYNTH)/result/rdp_subch.v: $(SUBCH_SYNTH)/inputs.sha
	$(subch_synthesis)
	@cat $(SUBCH_SYNTH)/counts.txt

.PHONY: synth-subch equiv-subch
synth-subch: $(SUBCH_SYNTH)/result/rdp_subch.v

$(SUBCH_SYNTH)/equivalence.pass: $(SUBCH_SYNTH)/result/rdp_subch.v
	$(call equivalence,rdp_subch,$(SUBCH_SYNTH),clk_dfi)

equiv-subch: $(SUBCH_SYNTH)/equivalence.pass

# synthesis of the top
# The partition is a black box here. Once its timing views exist, TOP_BLOCK_LIBS names them.
TOP_SYNTH ?= build/lepus_rdp/synth
TOP_BLOCK_LIBS ?=
TOP_SDC := constraints/lepus_rdp.func.sdc
TOP_INPUTS := $(RTL_FILES) $(TOP_SDC) constraints/lepus_rdp.ports.sdc $(SIGNOFF_HOME)/sdc.tcl \
	tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_LEFS) $(CELL_DONT_USE) $(TOP_BLOCK_LIBS)
top_synthesis = $(call synthesize,lepus_rdp,$(TOP_SYNTH),$(TOP_SDC),blackbox rdp_subch \
	$(if $(TOP_BLOCK_LIBS),block_libs '$(TOP_BLOCK_LIBS)'))

$(TOP_SYNTH)/inputs.sha: FORCE $(CELL_DONT_USE) $(RTL_FILES)
	@$(call stamp,$@,$(TOP_INPUTS),$(top_synthesis),$(SYNTH_VERSION))

$(TOP_SYNTH)/result/lepus_rdp.v: $(TOP_SYNTH)/inputs.sha
	$(top_synthesis)
	@cat $(TOP_SYNTH)/counts.txt

.PHONY: synth-top equiv-top
synth-top: $(TOP_SYNTH)/result/lepus_rdp.v

$(TOP_SYNTH)/equivalence.pass: $(TOP_SYNTH)/result/lepus_rdp.v
	$(call equivalence,lepus_rdp,$(TOP_SYNTH),clk_dfi clk_apb)

equiv-top: $(TOP_SYNTH)/equivalence.pass

# equivalence of the placed partition
# The last netlist of the CI flow is checked against the RTL. Its copy loses the scan outputs and the
# tap and fill cells, which have no function and no timing view.
PLACED_NETLIST := build/rdp_subch/global_place.v
PLACED_EQUIV ?= build/rdp_subch/placed_equivalence
PLACED_SCAN_OUTPUTS := scan_out
PLACED_INPUTS = $(PLACED_NETLIST) scripts/trim_netlist.py $(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
placed_copy = $(PYTHON) scripts/trim_netlist.py $(PLACED_NETLIST) -o $(PLACED_EQUIV)/result/rdp_subch.v \
	$(foreach port,$(PLACED_SCAN_OUTPUTS),--remove-port $(port)) $(foreach cell,$(PHYSICAL_CELLS),--drop-cell '$(cell)')
placed_equivalence = $(call scan_equivalence,rdp_subch,$(PLACED_EQUIV),clk_dfi,scan_en,$(PLACED_SCAN_OUTPUTS))

$(PLACED_NETLIST): build/rdp_subch/global_place.odb ;

$(PLACED_EQUIV)/inputs.sha: FORCE $(PLACED_NETLIST) $(RTL_FILES)
	@$(call stamp,$@,$(PLACED_INPUTS),$(placed_copy) $(placed_equivalence),$(SYNTH_VERSION); $(EQUIV_VERSION))

$(PLACED_EQUIV)/equivalence.pass: $(PLACED_EQUIV)/inputs.sha
	@mkdir -p $(PLACED_EQUIV)/result
	$(placed_copy)
	$(placed_equivalence)

.PHONY: equiv-placed
equiv-placed: $(PLACED_EQUIV)/equivalence.pass

# everything, to the hand-off views of both levels
.PHONY: all
all: cells synth-subch synth-top rdp_subch-gds rdp_subch-views lepus_rdp-gds lepus_rdp-views \
	rdp_subch-pictures lepus_rdp-pictures

# bump feed points of the top's IR run, written from the routed top
BUMP_ROWS := 27.5 77.5
BUMP_SOURCES := signoff/lepus_rdp.bumps.toml
bump_sources = $(PYTHON) scripts/bump_sources.py --def build/lepus_rdp/$(TOP_FINAL).def --rows $(BUMP_ROWS) --out $(BUMP_SOURCES)

.PHONY: bumps bumps-check
bumps: build/lepus_rdp/$(TOP_FINAL).def
	$(bump_sources)

bumps-check: build/lepus_rdp/$(TOP_FINAL).def
	$(bump_sources) --check

# whole sign-off of both levels, then the project's own checks
# The partition runs first, because the top's levels check needs its verdict. The own checks run
# one at a time, since scan and reset simulation write the same cell models.
# SIGNOFF_FLAGS=--release makes both runs release runs.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: all bumps-check
	@status=0; \
	signoff run signoff/rdp_subch.toml $(SIGNOFF_FLAGS) --out build/signoff/rdp_subch || status=1; \
	signoff run signoff/$(TOP_SIGNOFF).toml $(SIGNOFF_FLAGS) --out build/signoff/$(TOP_SIGNOFF) || status=1; \
	$(MAKE) -k -j1 scan-sim xprop-sim cells-check flat-timing ir-grid ir-sum \
		clock-slew || status=1; \
	exit $$status
