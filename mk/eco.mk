# patched RTL
# Each copy is made again whenever rtl/ or one of its patches changes in content. A patch that does
# not apply stops the build.
# $(call eco_rtl_rules,DIR,PATCHES,FILES,TARGET)
define eco_rtl_rules
$(1)/stamps/rtl.sha: FORCE $$(RTL_FROZEN_FILES) $(2)
	@$$(call stamp,$$@,$$(RTL_FROZEN_FILES) $(2),eco rtl $(2),patch --version | head -n 1)

$(3) &: $(1)/stamps/rtl.sha
	@rm -rf $(1)/rtl && mkdir -p $(1)/rtl && cp $$(RTL_FROZEN_FILES) $(1)/rtl/
	@for file in $(2); do \
		patch -s -p1 -d $(1) --no-backup-if-mismatch -r - <$$$$file || { echo "ERROR $$$$file does not apply"; exit 1; }; \
	done
	@echo "eco: $(words $(2)) patches applied to a copy of rtl/ in $(1)/rtl"

.PHONY: $(4)
$(4): $(3)
endef

$(eval $(call eco_rtl_rules,$(ECO_DIR),$(ECO_PATCHES),$(ECO_RTL_FILES),eco-rtl))
$(eval $(call eco_rtl_rules,$(ECO2_DIR),$(ECO2_PATCHES),$(ECO2_RTL_FILES),eco2-rtl))
$(eval $(call eco_rtl_rules,$(ECO3_DIR),$(ECO3_PATCHES),$(ECO3_RTL_FILES),eco3-rtl))
$(eval $(call eco_rtl_rules,$(ECO4_DIR),$(ECO4_PATCHES),$(ECO4_RTL_FILES),eco4-rtl))
