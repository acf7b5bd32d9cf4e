PYTHON ?= python3
CELLS_DIR ?= build/cells
CELLS_KIT_FILES = $(sort $(wildcard $(ASAP7_LIB)/*.lib $(ASAP7_LIB)/*.lib.gz $(ASAP7_LEF)/*.lef))
cells_command = $(PYTHON) scripts/approved_cells.py --kit $(ASAP7) --out $(CELLS_DIR)

.PHONY: cells test-cells
cells: $(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/inputs.sha: FORCE
	@$(call stamp,$@,scripts/approved_cells.py $(CELLS_KIT_FILES),$(cells_command),$(PYTHON) --version)

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt &: $(CELLS_DIR)/inputs.sha
	$(cells_command)

test-cells:
	sh tests/test_cells.sh
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

