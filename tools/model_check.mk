# The check of the timing models against the flat timing of the recovered layout: each mode at each corner, at the
# SDC's own boundary and at a weaker driver with a heavier load, timed once flat and once through the model in a
# small top, by flow/handoff/model_check.tcl in laypnr, and compared by scripts/model_check.py. It runs after make
# handoff, on the hand-off netlist, parasitics and SDCs, and reads the models of MODEL_CHECK_VIEWS.
MODEL_CHECK_DIR    ?= build/model_check
MODEL_CHECK_VIEWS  ?= $(HANDOFF_DIR)
MODEL_CHECK_CASES  ?= build/model_check_cases
MODEL_CHECK_ABS    := $(abspath $(MODEL_CHECK_DIR))

# the boundaries: the SDC's own driving cell and load, and a weaker driver with three times the load
MODEL_CHECK_BOUNDARIES := sdc weak
model_check_driver_sdc :=
model_check_load_sdc :=
model_check_driver_weak := BUFx2_ASAP7_75t_R
model_check_load_weak := 30

MODEL_CHECK_RUNS := $(foreach model,$(HANDOFF_MODELS),$(foreach boundary,$(MODEL_CHECK_BOUNDARIES),$(model)_$(boundary)))
model_check_mode = $(word 1,$(subst _, ,$(1)))
model_check_corner = $(word 2,$(subst _, ,$(1)))
model_check_boundary = $(word 3,$(subst _, ,$(1)))

MODEL_CHECK_INPUTS := $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_DIR)/$(HANDOFF_NAME).spef \
  $(HANDOFF_DIR)/$(HANDOFF_NAME)_func.sdc $(HANDOFF_DIR)/$(HANDOFF_NAME)_shift.sdc \
  $(HANDOFF_VIEW_SCRIPTS)/model_check.tcl scripts/model_check.py tools/model_check.mk

# the misses listed as timing_model rows of signoff/pending, each with its limit
MODEL_CHECK_LISTED ?= $(HANDOFF_VIEW_SCRIPTS)/model_check_listed.csv

.PHONY: model-check model-check-cases model-check-clean

# one session of flow/handoff/model_check.tcl; the second argument names its log
MODEL_CHECK_SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=1 \
  WORK_HOME=$(MODEL_CHECK_ABS) \
  RESULTS_DIR=$(MODEL_CHECK_ABS) \
  LOG_DIR=$(MODEL_CHECK_ABS)/logs \
  REPORTS_DIR=$(MODEL_CHECK_ABS)/reports \
  OBJECTS_DIR=$(MODEL_CHECK_ABS)/objects \
  run RUN_SCRIPT=$(abspath $(HANDOFF_VIEW_SCRIPTS)/model_check.tcl) RUN_LOG_NAME_STEM=$(1) > /dev/null \
  || { tail -n 20 $(MODEL_CHECK_ABS)/logs/$(1).log; exit 1; }

model-check: $(MODEL_CHECK_DIR)/passed

# the table of every run is written whatever the verdict; the stamp only when every figure is within its bounds
# or under a listed miss within its limit
$(MODEL_CHECK_DIR)/passed: $(foreach run,$(MODEL_CHECK_RUNS),$(MODEL_CHECK_DIR)/$(run)/rows.csv) $(MODEL_CHECK_LISTED)
	rm -f $@
	python3 scripts/model_check.py summary $(filter %/rows.csv,$^) --listed $(MODEL_CHECK_LISTED) \
	  -o $(MODEL_CHECK_DIR)/summary.csv
	touch $@

$(MODEL_CHECK_DIR)/top.v $(MODEL_CHECK_DIR)/ports.txt &: $(HANDOFF_DIR)/$(HANDOFF_NAME).v scripts/model_check.py
	mkdir -p $(MODEL_CHECK_DIR)/logs
	python3 scripts/model_check.py top $< -o $(MODEL_CHECK_DIR)/top.v --ports $(MODEL_CHECK_DIR)/ports.txt

# rows of one run: the flat session writes the top's SDC, the model session times the top, the compare judges
$(MODEL_CHECK_DIR)/%/rows.csv: $(MODEL_CHECK_INPUTS) $(MODEL_CHECK_DIR)/top.v $(MODEL_CHECK_DIR)/ports.txt \
  $(foreach model,$(HANDOFF_MODELS),$(MODEL_CHECK_VIEWS)/$(HANDOFF_NAME)_$(model).lib)
	rm -rf $(MODEL_CHECK_DIR)/$*
	mkdir -p $(MODEL_CHECK_DIR)/$* $(MODEL_CHECK_DIR)/logs
	MODEL_CHECK_WAY=flat HANDOFF_CORNER=$(handoff_corner_$(call model_check_corner,$*)) \
	  MODEL_CHECK_SDC=$(abspath $(HANDOFF_DIR))/$(HANDOFF_NAME)_$(call model_check_mode,$*).sdc \
	  MODEL_CHECK_OUT=$(MODEL_CHECK_ABS)/$*/flat \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/$(HANDOFF_NAME).v HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/$(HANDOFF_NAME).spef \
	  MODEL_CHECK_DRIVER=$(model_check_driver_$(call model_check_boundary,$*)) \
	  MODEL_CHECK_LOAD=$(model_check_load_$(call model_check_boundary,$*)) \
	  $(call MODEL_CHECK_SESSION,$*_flat)
	MODEL_CHECK_WAY=model HANDOFF_CORNER=$(handoff_corner_$(call model_check_corner,$*)) \
	  MODEL_CHECK_SDC=$(MODEL_CHECK_ABS)/$*/flat/top.sdc MODEL_CHECK_OUT=$(MODEL_CHECK_ABS)/$*/model \
	  MODEL_CHECK_LIBERTY=$(abspath $(MODEL_CHECK_VIEWS))/$(HANDOFF_NAME)_$(call model_check_mode,$*)_$(call model_check_corner,$*).lib \
	  MODEL_CHECK_TOP=$(MODEL_CHECK_ABS)/top.v \
	  $(call MODEL_CHECK_SESSION,$*_model)
	python3 scripts/model_check.py compare --flat $(MODEL_CHECK_DIR)/$*/flat --model $(MODEL_CHECK_DIR)/$*/model \
	  --ports $(MODEL_CHECK_DIR)/ports.txt --mode $(call model_check_mode,$*) --corner $(call model_check_corner,$*) \
	  --boundary $(call model_check_boundary,$*) --sdc $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(call model_check_mode,$*).sdc \
	  -o $@.part > $(MODEL_CHECK_DIR)/$*/compare.log; \
	  status=$$?; cat $(MODEL_CHECK_DIR)/$*/compare.log; \
	  if [ $$status -eq 2 ]; then rm -f $@.part; exit 2; fi
	mv $@.part $@

# the compare on damaged models, timed as the check times them: one arc moved beyond the bound, one port left out
model-check-cases: $(MODEL_CHECK_DIR)/func_ss_sdc/rows.csv
	rm -rf $(MODEL_CHECK_CASES)
	mkdir -p $(MODEL_CHECK_CASES)
	python3 tests/cases/model_check_bad_model.py --model $(MODEL_CHECK_VIEWS)/$(HANDOFF_NAME)_func_ss.lib --out $(MODEL_CHECK_CASES)
	for case in moved_arc left_out_port; do \
	  MODEL_CHECK_WAY=model HANDOFF_CORNER=slow MODEL_CHECK_SDC=$(MODEL_CHECK_ABS)/func_ss_sdc/flat/top.sdc \
	    MODEL_CHECK_OUT=$(abspath $(MODEL_CHECK_CASES))/$$case \
	    MODEL_CHECK_LIBERTY=$(abspath $(MODEL_CHECK_CASES))/$$case.lib MODEL_CHECK_TOP=$(MODEL_CHECK_ABS)/top.v \
	    $(call MODEL_CHECK_SESSION,case_$$case) || exit 1; \
	  python3 scripts/model_check.py compare --flat $(MODEL_CHECK_DIR)/func_ss_sdc/flat \
	    --model $(MODEL_CHECK_CASES)/$$case --ports $(MODEL_CHECK_DIR)/ports.txt --mode func --corner ss \
	    --boundary sdc --sdc $(HANDOFF_DIR)/$(HANDOFF_NAME)_func.sdc -o $(MODEL_CHECK_CASES)/$$case.csv \
	    > $(MODEL_CHECK_CASES)/$$case.log; \
	  status=$$?; cat $(MODEL_CHECK_CASES)/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "model check case $$case: exit $$status, not 1"; exit 1; fi; \
	done
	grep -F 'FAIL disp_valid[0] setup_requirement: optimistic by' $(MODEL_CHECK_CASES)/moved_arc.log
	grep -F 'FAIL iss_valid[0]: no max path in the model run' $(MODEL_CHECK_CASES)/left_out_port.log

model-check-clean:
	rm -rf $(MODEL_CHECK_DIR) $(MODEL_CHECK_CASES)
