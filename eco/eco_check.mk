# included after tools/pnr.mk and tools/eco.mk, whose variables it uses
ECO_CASES ?= build/eco_cases
ECO_CHANGE_LIMIT ?= 5

# banned cells and raised wire capacitance, derived from the installed kit
STAMP_ARGUMENTS += --stamp $(ECO_KIT_DIR)/stamps/kit.stamp scripts/kit_update.py eco/eco_check.mk

$(ECO_KIT_FILES) &: $(ECO_KIT_DIR)/stamps/kit.stamp $(STAMP_DIR)/platform.stamp
	mkdir -p $(ECO_KIT_DIR)
	$(PNR_PYTHON) scripts/kit_update.py --flow-home $(FLOW_HOME) --out $(ECO_KIT_DIR) > $(ECO_KIT_DIR)/kit_update.log || \
	  { cat $(ECO_KIT_DIR)/kit_update.log; exit 1; }

eco_check = $(PNR_PYTHON) scripts/eco_check.py --start $(PNR_DIR)/final.def --eco $(1) \
  --banned $(ECO_KIT_DIR)/banned_cells.txt --lef $(PNR_LEFS) --limit $(ECO_CHANGE_LIMIT)

.PHONY: eco-check eco-check-cases

eco-check: $(ECO_DIR)/final.def
	$(call eco_check,$(ECO_DIR)/final.def)

# each bad copy must fail for its own reason, and a cut file as unreadable
eco-check-cases: $(ECO_DIR)/final.def
	mkdir -p $(ECO_CASES)
	$(PNR_PYTHON) tests/cases/eco_bad_def.py --def $(ECO_DIR)/final.def \
	  --banned $(ECO_KIT_DIR)/banned_cells.txt --out $(ECO_CASES)
	for case in macro_moved:"macros moved" pin_moved:"pins moved" banned_cell:"banned instances remain" \
	    cells_moved:"changed beyond the replacements"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  $(call eco_check,$(ECO_CASES)/$$name.def) > $(ECO_CASES)/$$name.log; status=$$?; \
	  test $$status -eq 1 && grep "^FAIL .*$$reason" $(ECO_CASES)/$$name.log \
	    || { echo "$$name: exit $$status, no FAIL for $$reason"; exit 1; }; \
	done
	$(call eco_check,$(ECO_CASES)/truncated.def) > $(ECO_CASES)/truncated.log; test $$? -eq 2
	grep "^ERROR cannot compare" $(ECO_CASES)/truncated.log
