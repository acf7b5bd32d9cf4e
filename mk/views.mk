# hand-off views of both levels
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# The top's views are timed on the routed partition's, at every corner.
VIEW_BLOCKS_rdp_subch :=
VIEW_BLOCKS_lepus_rdp := $(TOP_BLOCK_VIEWS) $(SUBCH_VIEWS)/rdp_subch_typical.lib

# The layout stages report the slow and fast corners only. The typical report adds the third
# corner's parasitics.
TYPICAL_REPORT_INPUTS_rdp_subch = $(REPORT_INPUTS)
TYPICAL_REPORT_INPUTS_lepus_rdp = $(TOP_REPORT_INPUTS) $(SUBCH_VIEWS)/rdp_subch_typical.lib
TYPICAL_REPORT_VARIABLES_rdp_subch = $(REPORT_VARIABLES)
TYPICAL_REPORT_VARIABLES_lepus_rdp = $(TOP_REPORT_VARIABLES)

# cells without a timing view
PHYSICAL_CELL_PATTERN := ^ *($(subst *,[A-Za-z0-9_]*,$(subst $(space),|,$(PHYSICAL_CELLS))))

# last layout stage of each level
VIEW_STAGE_rdp_subch := final
VIEW_STAGE_lepus_rdp := $(TOP_FINAL)

# $(1) level
define level_views
VIEW_FILES_$(1) := build/$(1)/views/$(1).gds build/$(1)/views/$(1).lef build/$(1)/views/$(1).v \
	$$(foreach corner,$$(VIEW_CORNERS),build/$(1)/views/$(1)_$$(corner).lib build/$(1)/views/$(1)_$$(corner).spef) \
	$$(foreach mode,$$(VIEW_MODES),build/$(1)/views/$(1).$$(mode).sdc)

# GDS
build/$(1)/views/$(1).gds: build/$(1)/$(VIEW_STAGE_$(1)).gds
	@mkdir -p $$(dir $$@)
	@ln -sfn ../$(VIEW_STAGE_$(1)).gds $$@

# LEF, netlist and Liberty
# Each Liberty view is written in a session with its corner alone, because with several corners
# loaded the fast view gets the slow clock-to-output. The constraints leave out the driving cell,
# which would otherwise be counted into every arc, and time scan_en as a port.
VIEW_INPUTS_$(1) = flow/abstract.tcl flow/open.tcl flow/procs.tcl flow/$(1)/settings.tcl $$(FLOW_CONSTRAINTS_$(1)) \
	$$(FLOW_DONT_USE) build/$(1)/$(VIEW_STAGE_$(1)).odb $$(FLOW_HOOK_FILE) $$(VIEW_BLOCKS_$(1))
VIEW_VARIABLES_$(1) := FLOW_INPUT=build/$(1)/$(VIEW_STAGE_$(1)).odb ABSTRACT_DIR=build/$(1)/views CLOCK_TREE_BUILT=1 \
	WITHOUT_DRIVING_CELL=1 SCAN_ENABLE_FREE=1

build/$(1)/stamps/views.sha: FORCE $$(VIEW_INPUTS_$(1))
	@$$(call stamp,$$@,$$(VIEW_INPUTS_$(1)),views $$(FLOW_SDC_$(1)) $$(VIEW_VARIABLES_$(1)),$$(FLOW_VERSION))

build/$(1)/views/$(1).lef build/$(1)/views/$(1).v build/$(1)/views/$(1)_slow.lib &: build/$(1)/stamps/views.sha
	@echo "$(1): views, slow"
	@$$(call flow_run,$(1),flow/abstract.tcl,views_slow,$$(VIEW_VARIABLES_$(1)) CORNER=slow WRITE_LEF=1 WRITE_NETLIST=1)

build/$(1)/views/$(1)_%.lib: build/$(1)/stamps/views.sha
	@echo "$(1): views, $$*"
	@$$(call flow_run,$(1),flow/abstract.tcl,views_$$*,$$(VIEW_VARIABLES_$(1)) CORNER=$$*)

# typical report and parasitics
build/$(1)/stamps/report_typical.sha: FORCE $$(TYPICAL_REPORT_INPUTS_$(1))
	@$$(call stamp,$$@,$$(TYPICAL_REPORT_INPUTS_$(1)),report typical $$(FLOW_SDC_$(1)) $$(TYPICAL_REPORT_VARIABLES_$(1)),$$(FLOW_VERSION))

build/$(1)/reports/final_summary_typical.txt build/$(1)/views/$(1)_typical.spef &: build/$(1)/stamps/report_typical.sha
	@echo "$(1): report, typical"
	@$$(call flow_run,$(1),flow/report.tcl,report_typical,$$(TYPICAL_REPORT_VARIABLES_$(1)) CORNER=typical)
	@grep -h ': worst setup slack' build/$(1)/logs/report_typical.log

# constraints by mode
# Each mode's file is written by the router from the routed design at the slow corner. The port
# budgets' reference register is picked again on the view's parasitics, as in the reports.
VIEW_SDC_INPUTS_$(1) = flow/views_sdc.tcl flow/open.tcl flow/procs.tcl flow/$(1)/settings.tcl \
	$$(foreach mode,$$(VIEW_MODES),constraints/$(1).$$(mode).sdc) constraints/$(1).ports.sdc $$(SIGNOFF_HOME)/sdc.tcl \
	$$(FLOW_DONT_USE) build/$(1)/$(VIEW_STAGE_$(1)).odb build/$(1)/views/$(1)_slow.spef $$(FLOW_HOOK_FILE) $$(VIEW_BLOCKS_$(1))
VIEW_SDC_VARIABLES_$(1) := FLOW_INPUT=build/$(1)/$(VIEW_STAGE_$(1)).odb SPEF=build/$(1)/views/$(1)_slow.spef CLOCK_TREE_BUILT=1 \
	CORNER=slow

build/$(1)/stamps/views_sdc.sha: FORCE $$(VIEW_SDC_INPUTS_$(1))
	@$$(call stamp,$$@,$$(VIEW_SDC_INPUTS_$(1)),views sdc $$(VIEW_MODES) $$(VIEW_SDC_VARIABLES_$(1)),$$(FLOW_VERSION))

build/$(1)/views/$(1).%.sdc: build/$(1)/stamps/views_sdc.sha
	@echo "$(1): views, $$* constraints"
	@$$(call flow_run,$(1),flow/views_sdc.tcl,views_sdc_$$*,$$(VIEW_SDC_VARIABLES_$(1)) SDC=constraints/$(1).$$*.sdc SDC_OUTPUT=$$@)

.PHONY: $(1)-views
$(1)-views: $$(VIEW_FILES_$(1))
	@for file in $$(VIEW_FILES_$(1)); do test -s $$$$file || { echo "ERROR empty view $$$$file"; exit 1; }; done
	@! grep -qE '$$(PHYSICAL_CELL_PATTERN) ' build/$(1)/views/$(1).v \
		|| { echo "ERROR build/$(1)/views/$(1).v holds fill, tap or decap cells"; exit 1; }
	@echo "$(1): $$(words $$(VIEW_FILES_$(1))) views in build/$(1)/views"
endef

$(foreach level,rdp_subch lepus_rdp,$(eval $(call level_views,$(level))))

.PHONY: views
views: rdp_subch-views lepus_rdp-views
