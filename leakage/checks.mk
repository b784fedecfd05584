# included after tools/pnr.mk, tools/eco.mk and tools/leakage.mk, whose variables it uses
LEAKAGE_CASES ?= build/leakage_cases
LEAKAGE_SLVT_LIMIT ?= 25

# a Python with the klayout module, for the GDS
LEAKAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# standard-cell leakage at SS must fall at least this far below the kit-update ECO's, in percent
LEAKAGE_MIN_SAVING ?= 40

LEAKAGE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
leakage_empty :=
leakage_space := $(leakage_empty) $(leakage_empty)
leakage_comma := ,
leakage_libs = $(1)=$(subst $(leakage_space),$(leakage_comma),$(strip \
  $(foreach vt,LVT RVT SLVT,$(addprefix $(LEAKAGE_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(LEAKAGE_LIB_DIR)/fakeregfile_32x46.lib $(LEAKAGE_LIB_DIR)/fakeram7_64x21.lib))

vt_swap_check = $(PNR_PYTHON) scripts/vt_swap_check.py --start $(ECO_DIR)/final.def --swapped $(1) \
  --banned $(ECO_KIT_DIR)/banned_cells.txt --lef $(PNR_LEFS) --slvt-limit $(LEAKAGE_SLVT_LIMIT)

.PHONY: leakage-check leakage-check-cases leakage-measure leakage-measure-cases leakage-gds-check leakage-gds-check-cases

# the Vt marker layers of the kit's cells: 97 SLVT, 98 LVT, 110 SRAM; RVT has none
LEAKAGE_VT_LAYERS ?= 97/0 98/0 110/0

# every change is a swap between flavours of one cell and drive, no banned cell, SLVT share within the limit
leakage-check: $(LEAKAGE_DIR)/final.def $(ECO_DIR)/final.def
	$(call vt_swap_check,$(LEAKAGE_DIR)/final.def)

# each bad copy must fail for its own reason, and a cut file as unreadable
leakage-check-cases: $(LEAKAGE_DIR)/final.def $(ECO_DIR)/final.def
	mkdir -p $(LEAKAGE_CASES)
	$(PNR_PYTHON) tests/cases/vt_swap_bad_def.py --start $(ECO_DIR)/final.def --def $(LEAKAGE_DIR)/final.def \
	  --banned $(ECO_KIT_DIR)/banned_cells.txt --lef $(PNR_LEFS) --out $(LEAKAGE_CASES)
	for case in drive_changed:"instances changed drive" banned_cell:"banned instances in the swapped design" \
	    cell_moved:"instances moved" wire_changed:"nets changed routing" function_changed:"instances changed function"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  $(call vt_swap_check,$(LEAKAGE_CASES)/$$name.def) > $(LEAKAGE_CASES)/$$name.log; status=$$?; \
	  test $$status -eq 1 && grep "^FAIL .*$$reason" $(LEAKAGE_CASES)/$$name.log \
	    || { echo "$$name: exit $$status, no FAIL for $$reason"; exit 1; }; \
	done
	$(call vt_swap_check,$(LEAKAGE_CASES)/truncated.def) > $(LEAKAGE_CASES)/truncated.log; test $$? -eq 2
	grep "^ERROR cannot compare" $(LEAKAGE_CASES)/truncated.log

# standard-cell leakage of the ECO and of the recovered design at SS, TT and FF, by Vt and class
leakage-measure: $(LEAKAGE_DIR)/final.def $(ECO_DIR)/final.def
	mkdir -p $(LEAKAGE_DIR)/reports
	$(PNR_PYTHON) scripts/leakage.py --design eco=$(ECO_DIR)/final.def --design recovered=$(LEAKAGE_DIR)/final.def \
	  $(foreach corner,SS TT FF,--liberty $(call leakage_libs,$(corner))) \
	  --min-saving $(LEAKAGE_MIN_SAVING) --corner SS > $(LEAKAGE_DIR)/reports/leakage.txt; \
	  status=$$?; cat $(LEAKAGE_DIR)/reports/leakage.txt; exit $$status

# the measurement on small bad inputs, which needs no layout
leakage-measure-cases:
	python3 tests/cases/leakage_bad_inputs.py --flow-home $(FLOW_HOME) --work $(LEAKAGE_CASES)/measure

# the GDS of the recovered layout against the ECO's: the same placements and wires, and swapped cells that differ
# only on the Vt layers
leakage-gds-check: $(LEAKAGE_DIR)/final.gds $(ECO_DIR)/final.gds
	$(LEAKAGE_PYTHON) scripts/gds_vt_diff.py $(ECO_DIR)/final.gds $(LEAKAGE_DIR)/final.gds --vt-layers $(LEAKAGE_VT_LAYERS)

# the kit-update ECO against the frozen layout, whose wires and cells differ, must fail
leakage-gds-check-cases: $(PNR_DIR)/final.gds $(ECO_DIR)/final.gds
	mkdir -p $(LEAKAGE_CASES)
	$(LEAKAGE_PYTHON) scripts/gds_vt_diff.py $(PNR_DIR)/final.gds $(ECO_DIR)/final.gds --vt-layers $(LEAKAGE_VT_LAYERS) \
	  > $(LEAKAGE_CASES)/gds_eco.log; test $$? -eq 1
	grep "^FAIL .*placements differ beyond the flavour" $(LEAKAGE_CASES)/gds_eco.log
	grep "^FAIL the top cells' own shapes differ" $(LEAKAGE_CASES)/gds_eco.log
