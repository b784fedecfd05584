# tools/pnr.mk must be included first
ECO_DIR      ?= build/eco
ECO_KIT_DIR  ?= build/kit
ECO_THREADS  ?= 4

# setup slack kept at each replaced cell, and the margins of the repair after the replacements, in ps; setup
# keeps the 60 ps that the leakage recovery holds as its floor on this database
ECO_REPLACE_RESERVE ?= 60
ECO_SETUP_MARGIN    ?= 60
ECO_HOLD_MARGIN     ?= 0

# the router's hold repair also pads endpoints that already meet the margin (RSZ-9495: 334 endpoints and 193
# buffers on this database, with no endpoint missing hold); the kit update calls for repairs of misses only
ECO_HOLD_OPTIONS ?= -hold_missed_only

ECO_ABS := $(abspath $(ECO_DIR))
ECO_KIT_FILES := $(addprefix $(ECO_KIT_DIR)/,banned_cells.txt dont_use.tcl layer_rc.tcl rcx_patterns.rules)
ECO_SCRIPTS := eco/eco.tcl eco/procedures.tcl eco/replace.tcl flow/parasitics.tcl tools/eco.mk
ECO_STAMP := $(ECO_DIR)/stamps/eco.stamp

STAMP_ARGUMENTS += --stamp $(ECO_STAMP) $(ECO_SCRIPTS) --setting 'ECO_THREADS=$(ECO_THREADS)' \
  --setting 'ECO_REPLACE_RESERVE=$(ECO_REPLACE_RESERVE)' --setting 'ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)' \
  --setting 'ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)' --setting 'ECO_HOLD_OPTIONS=$(ECO_HOLD_OPTIONS)'

# the flow of tools/pnr.mk with its own folders and thread count; later assignments win
ECO_FLOW = $(PNR_FLOW) \
  NUM_CORES=$(ECO_THREADS) \
  WORK_HOME=$(ECO_ABS) \
  RESULTS_DIR=$(ECO_ABS) \
  LOG_DIR=$(ECO_ABS)/logs \
  REPORTS_DIR=$(ECO_ABS)/reports \
  OBJECTS_DIR=$(ECO_ABS)/objects

.PHONY: eco eco-clean

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v

$(ECO_DIR)/eco.odb: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.sdc $(ECO_KIT_FILES) $(ECO_STAMP) $(PNR_COMMON_STAMPS)
	mkdir -p $(ECO_DIR)/logs
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_START_ODB=$(PNR_ABS)/6_final.odb ECO_START_SDC=$(PNR_ABS)/6_final.sdc \
	  ECO_KIT_DIR=$(abspath $(ECO_KIT_DIR)) ECO_THREADS=$(ECO_THREADS) \
	  ECO_REPLACE_RESERVE=$(ECO_REPLACE_RESERVE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)' > /dev/null \
	  || { grep -E '^eco|ERROR' $(ECO_DIR)/logs/eco.log | tail -n 20; exit 1; }
	grep '^eco' $(ECO_DIR)/logs/eco.log
	test -s $@

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.sdc $(ECO_DIR)/6_final.spef: $(ECO_DIR)/eco.odb
	test -s $@

# the GDS merge of the flow reads 6_final.def
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def
	cp $< $(ECO_DIR)/6_final.def
	$(ECO_FLOW) do-gds > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }
	cp $(ECO_DIR)/6_final.gds $@

eco-clean:
	rm -rf $(ECO_DIR)

# clock skew and insertion delay at each corner on the raised-capacitance parasitics, and the SLVT share
.PHONY: eco-reports

eco-reports: $(ECO_DIR)/reports.checked
	@for corner in $(PNR_REPORT_CORNERS); do cat $(ECO_DIR)/reports/clock_$$corner.rpt; done
	@cat $(ECO_DIR)/reports/vt_share.txt

$(ECO_DIR)/reports.checked: $(ECO_DIR)/final.def $(ECO_DIR)/6_final.spef $(PNR_STAMPS)/reports.stamp $(PNR_COMMON_STAMPS)
	rm -f $@
	mkdir -p $(ECO_DIR)/reports
	for corner in $(PNR_REPORT_CORNERS); do \
	  $(call pnr_clock_report,$$corner,$(ECO_ABS)/final.def,$(abspath $(SYNTH_DIR))/synth.sdc,$(ECO_ABS)/6_final.spef,$(ECO_ABS)/reports/clock_$$corner.rpt) \
	    LOG_DIR=$(ECO_ABS)/logs > /dev/null || { tail -n 5 $(ECO_DIR)/logs/clock_report_$$corner.log; exit 1; }; \
	done
	$(PNR_PYTHON) scripts/vt_share.py --limit 25 $(ECO_DIR)/final.def > $(ECO_DIR)/reports/vt_share.txt || \
	  { cat $(ECO_DIR)/reports/vt_share.txt; exit 1; }
	touch $@
