# ECO 1 of release 1.1's routed top (release 1.2), run at commit cf53077 with RELEASE=1.2;
# not included by the Makefile since release 1.5

# ECO of the routed top
# The change is made by script on release 1.1's routed database, one corner loaded, so that the
# new paths are padded for hold at the fast corner as sign-off times it.
FLOW_ENV_eco1 := CLOCK_TREE_BUILT=1 CORNER=fast
FLOW_EXTRA_eco1 := $(ECO_PATCHES)
$(eval $(call flow_stage,lepus_rdp,eco1,final))

build/lepus_rdp/eco1.def build/lepus_rdp/eco1.v: build/lepus_rdp/eco1.odb ;

# synthesis of the patched top
# The patched RTL is synthesized as the top's RTL is. Its netlist is the reference of sign-off's
# equivalence check of the ECO'd top, and is not laid out.
ECO_SYNTH := $(ECO_DIR)/synth
ECO_SYNTH_INPUTS = $(ECO_RTL_FILES) $(filter-out $(RTL_FILES),$(TOP_INPUTS))
eco_synthesis = $(call synthesize,lepus_rdp,$(ECO_SYNTH),$(TOP_SDC),blackbox rdp_subch \
	$(if $(TOP_BLOCK_LIBS),block_libs '$(TOP_BLOCK_LIBS)'),$(ECO_RTL_FILES))

$(ECO_SYNTH)/inputs.sha: FORCE $(CELL_DONT_USE) $(ECO_RTL_FILES)
	@$(call stamp,$@,$(ECO_SYNTH_INPUTS),$(eco_synthesis),$(SYNTH_VERSION))

$(ECO_SYNTH)/result/lepus_rdp.v: $(ECO_SYNTH)/inputs.sha
	$(eco_synthesis)
	@cat $(ECO_SYNTH)/counts.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/result/lepus_rdp.v

# proof of the ECO'd top against the patched RTL
# The routed netlist is compared in functional mode with the partitions as black boxes, without
# the scan outputs and the fill and tap cells. ECO_EQUIV_RTL=frozen compares it with rtl/ instead,
# which must fail.
ECO_EQUIV_RTL ?= patched
ECO_EQUIV := $(ECO_DIR)/equivalence_$(ECO_EQUIV_RTL)
ECO_EQUIV_RTL_FILES = $(if $(filter frozen,$(ECO_EQUIV_RTL)),$(RTL_FILES),$(ECO_RTL_FILES))
ECO_NETLIST := build/lepus_rdp/eco1.v
ECO_EQUIV_INPUTS = $(ECO_NETLIST) scripts/trim_netlist.py $(ECO_EQUIV_RTL_FILES) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
eco_copy = $(PYTHON) scripts/trim_netlist.py $(ECO_NETLIST) -o $(ECO_EQUIV)/result/lepus_rdp.v --remove-port scan_out \
	$(foreach cell,$(PHYSICAL_CELLS),--drop-cell '$(cell)')
eco_equivalence = $(call scan_equivalence,lepus_rdp,$(ECO_EQUIV),clk_dfi clk_apb,scan_en,scan_out,$(ECO_EQUIV_RTL_FILES),rdp_subch)

$(ECO_EQUIV)/inputs.sha: FORCE $(ECO_NETLIST) $(ECO_EQUIV_RTL_FILES)
	@$(call stamp,$@,$(ECO_EQUIV_INPUTS),$(eco_copy) $(eco_equivalence),$(SYNTH_VERSION); $(EQUIV_VERSION))

$(ECO_EQUIV)/equivalence.pass: $(ECO_EQUIV)/inputs.sha
	@mkdir -p $(ECO_EQUIV)/result
	$(eco_copy)
	$(eco_equivalence)

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV)/equivalence.pass

# picture of the band around the change
ECO_PICTURE_AREA ?= 838 100 866 118.26

build/lepus_rdp/eco1.png: build/lepus_rdp/eco1.odb flow/picture.tcl
	@DESIGN=lepus_rdp DEF=build/lepus_rdp/eco1.def IMAGE=$@ AREA='$(ECO_PICTURE_AREA)' QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >build/lepus_rdp/logs/eco1_picture.log 2>&1 \
		|| { tail -n 20 build/lepus_rdp/logs/eco1_picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: build/lepus_rdp/eco1.png
