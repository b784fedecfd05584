# tools/pnr.mk and tools/eco.mk must be included first
LEAKAGE_DIR     ?= build/leakage
LEAKAGE_THREADS ?= 4

# setup slack that every path keeps at SS, and the guard added to it in the stage's own timing, in ps. Sign-off
# read 1.4 ps less than this timing at the recovery's worst path (an input whose reference register's clock
# arrives 1.3 ps later in its timer, and 0.3 ps from its own extraction), so the guard is twice that.
LEAKAGE_SETUP_FLOOR ?= 60
LEAKAGE_SETUP_GUARD ?= 3

# registers may change flavour, since sign-off's frozen clock tree counts no change of a sink's cell
LEAKAGE_SWAP_REGISTERS ?= 1

# swaps between two timings of the whole design, in the first round and in the second
LEAKAGE_BATCH ?= 200
LEAKAGE_RETRY_BATCH ?= 20

LEAKAGE_ABS := $(abspath $(LEAKAGE_DIR))
LEAKAGE_SCRIPTS := leakage/recover.tcl leakage/procedures.tcl leakage/timing.tcl constraints tools/leakage.mk
LEAKAGE_STAMP := $(LEAKAGE_DIR)/stamps/leakage.stamp

STAMP_ARGUMENTS += --stamp $(LEAKAGE_STAMP) $(LEAKAGE_SCRIPTS) --setting 'LEAKAGE_THREADS=$(LEAKAGE_THREADS)' \
  --setting 'LEAKAGE_SETUP_FLOOR=$(LEAKAGE_SETUP_FLOOR)' --setting 'LEAKAGE_SETUP_GUARD=$(LEAKAGE_SETUP_GUARD)' \
  --setting 'LEAKAGE_SWAP_REGISTERS=$(LEAKAGE_SWAP_REGISTERS)' --setting 'LEAKAGE_BATCH=$(LEAKAGE_BATCH)' \
  --setting 'LEAKAGE_RETRY_BATCH=$(LEAKAGE_RETRY_BATCH)'

# the flow of tools/pnr.mk with its own folders and thread count; later assignments win
LEAKAGE_FLOW = $(PNR_FLOW) \
  NUM_CORES=$(LEAKAGE_THREADS) \
  WORK_HOME=$(LEAKAGE_ABS) \
  RESULTS_DIR=$(LEAKAGE_ABS) \
  LOG_DIR=$(LEAKAGE_ABS)/logs \
  REPORTS_DIR=$(LEAKAGE_ABS)/reports \
  OBJECTS_DIR=$(LEAKAGE_ABS)/objects

.PHONY: leakage leakage-clean leakage-timing

leakage: $(LEAKAGE_DIR)/final.def $(LEAKAGE_DIR)/final.gds $(LEAKAGE_DIR)/final.v $(LEAKAGE_DIR)/timing.checked

$(LEAKAGE_DIR)/leakage.odb: $(ECO_DIR)/eco.odb $(ECO_DIR)/6_final.spef $(ECO_KIT_FILES) $(LEAKAGE_STAMP) $(PNR_COMMON_STAMPS)
	mkdir -p $(LEAKAGE_DIR)/logs
	rm -f $@
	$(LEAKAGE_FLOW) run RUN_SCRIPT=$(abspath leakage/recover.tcl) RUN_LOG_NAME_STEM=leakage \
	  LEAKAGE_START_ODB=$(ECO_ABS)/eco.odb LEAKAGE_START_SPEF=$(ECO_ABS)/6_final.spef \
	  LEAKAGE_FUNC_SDC=$(abspath constraints/func.sdc) LEAKAGE_RCX_RULES=$(abspath $(ECO_KIT_DIR))/rcx_patterns.rules \
	  LEAKAGE_BANNED=$(abspath $(ECO_KIT_DIR))/banned_cells.txt \
	  LEAKAGE_THREADS=$(LEAKAGE_THREADS) LEAKAGE_SETUP_FLOOR=$(LEAKAGE_SETUP_FLOOR) \
	  LEAKAGE_SETUP_GUARD=$(LEAKAGE_SETUP_GUARD) LEAKAGE_SWAP_REGISTERS=$(LEAKAGE_SWAP_REGISTERS) LEAKAGE_BATCH=$(LEAKAGE_BATCH) \
	  LEAKAGE_RETRY_BATCH=$(LEAKAGE_RETRY_BATCH) > /dev/null \
	  || { grep -E '^leakage|ERROR' $(LEAKAGE_DIR)/logs/leakage.log | tail -n 20; exit 1; }
	grep '^leakage' $(LEAKAGE_DIR)/logs/leakage.log
	test -s $@

$(LEAKAGE_DIR)/final.def $(LEAKAGE_DIR)/final.v $(LEAKAGE_DIR)/6_final.spef: $(LEAKAGE_DIR)/leakage.odb
	test -s $@

# the GDS merge of the flow reads 6_final.def
$(LEAKAGE_DIR)/final.gds: $(LEAKAGE_DIR)/final.def
	cp $< $(LEAKAGE_DIR)/6_final.def
	$(LEAKAGE_FLOW) do-gds > $(LEAKAGE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(LEAKAGE_DIR)/logs/gds.log; exit 1; }
	cp $(LEAKAGE_DIR)/6_final.gds $@

# setup and hold of both modes, each corner in a session of its own, on the start and on the result
LEAKAGE_TIMING_RUNS := func_slow func_fast shift_slow shift_fast
leakage_timing = $(LEAKAGE_FLOW) run RUN_SCRIPT=$(abspath leakage/timing.tcl) RUN_LOG_NAME_STEM=timing_$(1)_$(2)_$(3) \
  TIMING_ODB=$(4) TIMING_SPEF=$(5) TIMING_SDC=$(abspath constraints/$(2).sdc) TIMING_CORNER=$(3) \
  TIMING_REPORT=$(LEAKAGE_ABS)/reports/timing_$(1)_$(2)_$(3).rpt TIMING_SETUP_FLOOR=$(LEAKAGE_SETUP_FLOOR) > /dev/null \
  || { tail -n 20 $(LEAKAGE_DIR)/logs/timing_$(1)_$(2)_$(3).log; exit 1; }

leakage-timing: $(LEAKAGE_DIR)/timing.checked
	@cat $(foreach run,$(LEAKAGE_TIMING_RUNS),$(LEAKAGE_DIR)/reports/timing_start_$(run).rpt $(LEAKAGE_DIR)/reports/timing_final_$(run).rpt)

$(LEAKAGE_DIR)/timing.checked: $(LEAKAGE_DIR)/leakage.odb $(LEAKAGE_DIR)/6_final.spef
	rm -f $@
	mkdir -p $(LEAKAGE_DIR)/reports
	$(foreach run,$(LEAKAGE_TIMING_RUNS),\
	  $(call leakage_timing,start,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(ECO_ABS)/eco.odb,$(ECO_ABS)/6_final.spef) && \
	  $(call leakage_timing,final,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(LEAKAGE_ABS)/leakage.odb,$(LEAKAGE_ABS)/6_final.spef) && ) true
	touch $@

leakage-clean:
	rm -rf $(LEAKAGE_DIR)

# clock skew and insertion delay at each corner on the raised-capacitance parasitics, and the SLVT share
.PHONY: leakage-reports

leakage-reports: $(LEAKAGE_DIR)/reports.checked
	@for corner in $(PNR_REPORT_CORNERS); do cat $(LEAKAGE_DIR)/reports/clock_$$corner.rpt; done
	@cat $(LEAKAGE_DIR)/reports/vt_share.txt

$(LEAKAGE_DIR)/reports.checked: $(LEAKAGE_DIR)/final.def $(LEAKAGE_DIR)/6_final.spef $(PNR_STAMPS)/reports.stamp $(PNR_COMMON_STAMPS)
	rm -f $@
	mkdir -p $(LEAKAGE_DIR)/reports
	for corner in $(PNR_REPORT_CORNERS); do \
	  $(call pnr_clock_report,$$corner,$(LEAKAGE_ABS)/final.def,$(abspath $(SYNTH_DIR))/synth.sdc,$(LEAKAGE_ABS)/6_final.spef,$(LEAKAGE_ABS)/reports/clock_$$corner.rpt) \
	    LOG_DIR=$(LEAKAGE_ABS)/logs > /dev/null || { tail -n 5 $(LEAKAGE_DIR)/logs/clock_report_$$corner.log; exit 1; }; \
	done
	$(PNR_PYTHON) scripts/vt_share.py --limit 25 $(LEAKAGE_DIR)/final.def > $(LEAKAGE_DIR)/reports/vt_share.txt || \
	  { cat $(LEAKAGE_DIR)/reports/vt_share.txt; exit 1; }
	touch $@
