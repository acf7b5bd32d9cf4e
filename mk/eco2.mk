# change 2 in metal on release 1.3's routed top (release 1.4), run at commit cf53077; not included
# by the Makefile since release 1.5

# metal-only change 2 of release 1.3's routed top
# The nets that the change joins are found in the routed netlist by structure, and the decoder's
# line-empty net is proved against its registers, before the stage runs.
ECO2_NETS := build/lepus_rdp/eco2_nets
ECO2_NET_LIBS := $(foreach vt,$(VT_LOGIC),$(foreach group,AO OA SIMPLE,$(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
eco2_net_search = $(PYTHON) scripts/eco2_nets.py build/lepus_rdp/final.v -o $(ECO2_NETS) --libs $(ECO2_NET_LIBS)

$(ECO2_NETS)/inputs.sha: FORCE build/lepus_rdp/final.v
	@$(call stamp,$@,build/lepus_rdp/final.v scripts/eco2_nets.py $(ECO2_NET_LIBS),$(eco2_net_search),yosys -V)

$(ECO2_NETS)/nets.txt: $(ECO2_NETS)/inputs.sha
	$(eco2_net_search) | tee $(ECO2_NETS)/search.txt

.PHONY: eco2-nets
eco2-nets: $(ECO2_NETS)/nets.txt

# The stage loads the slow corner, at which the new paths' setup is reported.
# The tool's own hooks for the change's route stand in ECO_HOOKS.
ECO_HOOKS ?= tools/eco_hooks.tcl
FLOW_ENV_eco2 := CLOCK_TREE_BUILT=1 CORNER=slow ECO_HOOKS=$(wildcard $(ECO_HOOKS))
FLOW_EXTRA_eco2 := $(ECO2_PATCHES) $(ECO2_NETS)/nets.txt $(wildcard $(ECO_HOOKS))
$(eval $(call flow_stage,lepus_rdp,eco2,final))

build/lepus_rdp/eco2.def build/lepus_rdp/eco2.v: build/lepus_rdp/eco2.odb ;

# wire layers of the nets that the change routed again, before and after
build/lepus_rdp/reports/eco2_layers.txt: build/lepus_rdp/eco2.def scripts/eco2_layers.py
	$(PYTHON) scripts/eco2_layers.py --before build/lepus_rdp/final.def --after build/lepus_rdp/eco2.def \
		--log build/lepus_rdp/logs/eco2.log -o $@

.PHONY: eco2-layers
eco2-layers: build/lepus_rdp/reports/eco2_layers.txt

# synthesis of the RTL with both changes, the reference of sign-off's equivalence check
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_SYNTH_INPUTS = $(ECO2_RTL_FILES) $(filter-out $(RTL_FILES),$(TOP_INPUTS))
eco2_synthesis = $(call synthesize,lepus_rdp,$(ECO2_SYNTH),$(TOP_SDC),blackbox rdp_subch \
	$(if $(TOP_BLOCK_LIBS),block_libs '$(TOP_BLOCK_LIBS)'),$(ECO2_RTL_FILES))

$(ECO2_SYNTH)/inputs.sha: FORCE $(CELL_DONT_USE) $(ECO2_RTL_FILES)
	@$(call stamp,$@,$(ECO2_SYNTH_INPUTS),$(eco2_synthesis),$(SYNTH_VERSION))

$(ECO2_SYNTH)/result/lepus_rdp.v: $(ECO2_SYNTH)/inputs.sha
	$(eco2_synthesis)
	@cat $(ECO2_SYNTH)/counts.txt

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)/result/lepus_rdp.v

# proof of the changed top against the RTL with both changes
# ECO2_EQUIV_RTL=eco1 compares it with the RTL of change 1 alone, which must fail.
ECO2_EQUIV_RTL ?= eco2
ECO2_EQUIV := $(ECO2_DIR)/equivalence_$(ECO2_EQUIV_RTL)
ECO2_EQUIV_RTL_FILES = $(if $(filter eco1,$(ECO2_EQUIV_RTL)),$(ECO_RTL_FILES),$(ECO2_RTL_FILES))
ECO2_NETLIST := build/lepus_rdp/eco2.v
ECO2_EQUIV_INPUTS = $(ECO2_NETLIST) scripts/trim_netlist.py $(ECO2_EQUIV_RTL_FILES) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
eco2_copy = $(PYTHON) scripts/trim_netlist.py $(ECO2_NETLIST) -o $(ECO2_EQUIV)/result/lepus_rdp.v --remove-port scan_out \
	$(foreach cell,$(PHYSICAL_CELLS),--drop-cell '$(cell)')
eco2_equivalence = $(call scan_equivalence,lepus_rdp,$(ECO2_EQUIV),clk_dfi clk_apb,scan_en,scan_out,$(ECO2_EQUIV_RTL_FILES),rdp_subch)

$(ECO2_EQUIV)/inputs.sha: FORCE $(ECO2_NETLIST) $(ECO2_EQUIV_RTL_FILES)
	@$(call stamp,$@,$(ECO2_EQUIV_INPUTS),$(eco2_copy) $(eco2_equivalence),$(SYNTH_VERSION); $(EQUIV_VERSION))

$(ECO2_EQUIV)/equivalence.pass: $(ECO2_EQUIV)/inputs.sha
	@mkdir -p $(ECO2_EQUIV)/result
	$(eco2_copy)
	$(eco2_equivalence)

.PHONY: eco2-equiv
eco2-equiv: $(ECO2_EQUIV)/equivalence.pass

# pictures of subchannel 3's spare group and the cells it joins, before and after, with the wires of
# the nets that the change routes again alone
ECO2_PICTURE_AREA ?= 762 98 794 118.26
ECO2_PICTURE_SUBCHANNEL ?= 3
eco2_picture_nets = $$(awk '$$1 == $(ECO2_PICTURE_SUBCHANNEL) && $$2 ~ /^(init_complete_n|reset_n_n|enable_next|ctrl_enable|init_next|cfg_enable|start|line_empty|tie)$$/ \
	{ print $$3 }' $(ECO2_NETS)/nets.txt) $(foreach name,busy held last enable init,eco2_subchannel_$(ECO2_PICTURE_SUBCHANNEL)_$(name))

build/lepus_rdp/eco2_%.png: build/lepus_rdp/eco2.odb $(ECO2_NETS)/nets.txt flow/picture.tcl
	@DESIGN=lepus_rdp DEF=build/lepus_rdp/$(if $(filter before,$*),final,eco2).def IMAGE=$@ AREA='$(ECO2_PICTURE_AREA)' \
		HIGHLIGHT="$(eco2_picture_nets)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >build/lepus_rdp/logs/eco2_$*_picture.log 2>&1 \
		|| { tail -n 20 build/lepus_rdp/logs/eco2_$*_picture.log; exit 1; }

.PHONY: eco2-picture
eco2-picture: build/lepus_rdp/eco2_before.png build/lepus_rdp/eco2_after.png
