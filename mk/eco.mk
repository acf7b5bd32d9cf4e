# patched RTL
# The copy is made again whenever rtl/ or a patch changes in content. A patch that does not apply
# stops the build.
$(ECO_DIR)/stamps/rtl.sha: FORCE $(RTL_FILES) $(ECO_PATCHES)
	@$(call stamp,$@,$(RTL_FILES) $(ECO_PATCHES),eco rtl $(ECO_PATCHES),patch --version | head -n 1)

$(ECO_RTL_FILES) &: $(ECO_DIR)/stamps/rtl.sha
	@rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)/rtl && cp $(RTL_FILES) $(ECO_DIR)/rtl/
	@for file in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_DIR) --no-backup-if-mismatch -r - <$$file || { echo "ERROR $$file does not apply"; exit 1; }; \
	done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to a copy of rtl/ in $(ECO_DIR)/rtl"

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_FILES)
