HANDOFF_SOURCE_DIR ?= build/leakage
HANDOFF_SOURCE_DB  ?= $(HANDOFF_SOURCE_DIR)/leakage.odb
HANDOFF_SOURCE_GDS ?= $(HANDOFF_SOURCE_DIR)/final.gds
HANDOFF_RCX        ?= build/kit/rcx_patterns.rules
HANDOFF_DIR        ?= build/handoff
HANDOFF_CORES      ?= 2
HANDOFF_CASES      ?= build/handoff_cases
HANDOFF_NAME       := isq
comma              := ,
FLOW_HOME          ?= /opt/orfs/flow
PNR_EXE            ?= /usr/local/bin/laypnr

# the files that make builds the source from; set it empty to take a database from build/pnr as it is, since its
# rules would rebuild the layout
HANDOFF_SOURCE_PREREQUISITES ?= $(HANDOFF_SOURCE_DB) $(HANDOFF_SOURCE_GDS)

HANDOFF_ABS := $(abspath $(HANDOFF_DIR))
HANDOFF_VIEW_SCRIPTS := flow/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps

STAMP_ARGUMENTS += --stamp $(HANDOFF_STAMPS)/layout.stamp $(HANDOFF_VIEW_SCRIPTS)/layout_views.tcl flow/config.mk \
    flow/parasitics.tcl tools/handoff.mk \
  --stamp $(HANDOFF_STAMPS)/constraints.stamp $(HANDOFF_VIEW_SCRIPTS)/constraints.tcl constraints \
  --stamp $(HANDOFF_STAMPS)/timing_model.stamp $(HANDOFF_VIEW_SCRIPTS)/timing_model.tcl scripts/model_patch.py \
  --stamp $(HANDOFF_STAMPS)/calibrate.stamp $(HANDOFF_VIEW_SCRIPTS)/model_check.tcl scripts/model_check.py \
    scripts/model_calibrate.py \
  --stamp $(HANDOFF_STAMPS)/pin_order.stamp scripts/pin_order.py
HANDOFF_COMMON_STAMPS := $(STAMP_DIR)/platform.stamp $(STAMP_DIR)/flow.stamp $(STAMP_DIR)/router.stamp \
  $(HANDOFF_STAMPS)/layout.stamp

# a script of flow/handoff in a session of its own; the third argument is another folder for its log
handoff_logs = $(if $(1),$(1),$(HANDOFF_ABS)/logs)
HANDOFF_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(HANDOFF_CORES) \
  WORK_HOME=$(HANDOFF_ABS) \
  RESULTS_DIR=$(HANDOFF_ABS) \
  LOG_DIR=$(call handoff_logs,$(3)) \
  REPORTS_DIR=$(HANDOFF_ABS)/reports \
  OBJECTS_DIR=$(HANDOFF_ABS)/objects \
  run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) > /dev/null \
  || { tail -n 20 $(call handoff_logs,$(3))/$(2).log; exit 1; }

# laypnr stamps its name and version on the LEF and the Liberty. The committed views name their generator
# instead, and must not name the tool.
handoff_stamp = { echo '$(3)'; grep -v 'generated-by: laypnr' $(1); } > $(2) && \
  if grep -n -i laypnr $(2); then echo "$(2) still names the tool"; exit 1; fi

HANDOFF_CORNERS := ss tt ff
handoff_corner_ss := slow
handoff_corner_tt := typical
handoff_corner_ff := fast

# a timing model for each mode and corner, named isq_MODE_CORNER
HANDOFF_MODES := func shift
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
handoff_model_mode = $(word 1,$(subst _, ,$(1)))
handoff_model_corner = $(word 2,$(subst _, ,$(1)))

HANDOFF_VIEWS := $(HANDOFF_NAME).lef $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_NAME)_$(model).lib) \
  $(HANDOFF_NAME)_pins.csv
HANDOFF_FILES := $(HANDOFF_NAME).odb $(HANDOFF_NAME).gds $(HANDOFF_NAME).def $(HANDOFF_NAME).v $(HANDOFF_NAME).spef \
  $(HANDOFF_NAME)_func.sdc $(HANDOFF_NAME)_shift.sdc $(HANDOFF_VIEWS)

.PHONY: handoff handoff-views handoff-check-cases handoff-clean handoff-force

# views of one folder against the hand-off DEF
handoff_check = python3 scripts/check_views.py --def $(HANDOFF_DIR)/$(HANDOFF_NAME).def --lef $(1)/$(HANDOFF_NAME).lef \
  --liberty $(foreach model,$(HANDOFF_MODELS),$(subst _,:,$(model))=$(1)/$(HANDOFF_NAME)_$(model).lib) \
  --pins $(1)/$(HANDOFF_NAME)_pins.csv --clocks clk ring_clk --untimed scan_en test_mode

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	$(call handoff_check,$(HANDOFF_DIR))

# committed copies of the views, which sign-off holds equal to a fresh build
handoff-views: handoff
	mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) views/
	$(call handoff_check,views)

# source, copied only when it changed, so that the views are rebuilt only then
handoff-force:

$(HANDOFF_DIR)/$(HANDOFF_NAME).odb: handoff-force $(HANDOFF_SOURCE_PREREQUISITES)
	mkdir -p $(HANDOFF_DIR)/logs
	test -f $(HANDOFF_SOURCE_DB) || { echo "no database $(HANDOFF_SOURCE_DB)"; exit 1; }
	cmp -s $(HANDOFF_SOURCE_DB) $@ || cp $(HANDOFF_SOURCE_DB) $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: handoff-force $(HANDOFF_SOURCE_PREREQUISITES)
	mkdir -p $(HANDOFF_DIR)/logs
	test -f $(HANDOFF_SOURCE_GDS) || { echo "no GDS $(HANDOFF_SOURCE_GDS)"; exit 1; }
	cmp -s $(HANDOFF_SOURCE_GDS) $@ || cp $(HANDOFF_SOURCE_GDS) $@

$(HANDOFF_DIR)/extraction.rules: handoff-force
	mkdir -p $(HANDOFF_DIR)/logs
	test -f $(HANDOFF_RCX) || { echo "no extraction rules $(HANDOFF_RCX)"; exit 1; }
	cmp -s $(HANDOFF_RCX) $@ || cp $(HANDOFF_RCX) $@

# layout, netlist, abstract and parasitics, from one session
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAME).def $(HANDOFF_NAME).v $(HANDOFF_NAME).spef raw/$(HANDOFF_NAME).lef) &: \
  $(HANDOFF_DIR)/$(HANDOFF_NAME).odb $(HANDOFF_DIR)/extraction.rules $(HANDOFF_COMMON_STAMPS)
	mkdir -p $(HANDOFF_DIR)/raw
	HANDOFF_DB=$(HANDOFF_ABS)/$(HANDOFF_NAME).odb HANDOFF_RULES=$(HANDOFF_ABS)/extraction.rules \
	  HANDOFF_DEF=$(HANDOFF_ABS)/$(HANDOFF_NAME).def HANDOFF_NETLIST=$(HANDOFF_ABS)/$(HANDOFF_NAME).v \
	  HANDOFF_LEF=$(HANDOFF_ABS)/raw/$(HANDOFF_NAME).lef HANDOFF_SPEF=$(HANDOFF_ABS)/$(HANDOFF_NAME).spef \
	  $(call HANDOFF_RUN,$(HANDOFF_VIEW_SCRIPTS)/layout_views.tcl,layout_views)

$(HANDOFF_DIR)/$(HANDOFF_NAME).lef: $(HANDOFF_DIR)/raw/$(HANDOFF_NAME).lef
	$(call handoff_stamp,$<,$@,# generated by make handoff (flow/handoff/layout_views.tcl) from the routed database; do not edit)

# one standalone SDC a mode
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: $(HANDOFF_DIR)/$(HANDOFF_NAME).odb $(HANDOFF_DIR)/$(HANDOFF_NAME).spef \
  $(HANDOFF_STAMPS)/constraints.stamp $(HANDOFF_COMMON_STAMPS)
	HANDOFF_DB=$(HANDOFF_ABS)/$(HANDOFF_NAME).odb HANDOFF_SPEF=$(HANDOFF_ABS)/$(HANDOFF_NAME).spef \
	  HANDOFF_MODE_SDC=$(abspath constraints/$*.sdc) HANDOFF_SDC=$(HANDOFF_ABS)/$(HANDOFF_NAME)_$*.sdc \
	  $(call HANDOFF_RUN,$(HANDOFF_VIEW_SCRIPTS)/constraints.tcl,constraints_$*)

# one timing model a mode and corner, each in its own session, with a second model of the same session with ideal
# clocks for the ports that the SDC bounds without clock latency
$(HANDOFF_DIR)/raw/$(HANDOFF_NAME)_%.lib $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_%.lib \
  $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_%.ports $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_%.drives: \
  $(HANDOFF_DIR)/$(HANDOFF_NAME)_func.sdc $(HANDOFF_DIR)/$(HANDOFF_NAME)_shift.sdc $(HANDOFF_DIR)/$(HANDOFF_NAME).odb \
  $(HANDOFF_DIR)/$(HANDOFF_NAME).spef $(HANDOFF_STAMPS)/timing_model.stamp $(HANDOFF_COMMON_STAMPS)
	mkdir -p $(HANDOFF_DIR)/raw/ideal
	HANDOFF_CORNER=$(handoff_corner_$(call handoff_model_corner,$*)) HANDOFF_DB=$(HANDOFF_ABS)/$(HANDOFF_NAME).odb \
	  HANDOFF_SPEF=$(HANDOFF_ABS)/$(HANDOFF_NAME).spef \
	  HANDOFF_SDC=$(HANDOFF_ABS)/$(HANDOFF_NAME)_$(call handoff_model_mode,$*).sdc \
	  HANDOFF_MODEL_SDC=$(HANDOFF_ABS)/raw/$(HANDOFF_NAME)_$*_model.sdc \
	  HANDOFF_LIBERTY=$(HANDOFF_ABS)/raw/$(HANDOFF_NAME)_$*.lib HANDOFF_LIBRARY=$(HANDOFF_NAME)_$* \
	  HANDOFF_IDEAL_LIBERTY=$(HANDOFF_ABS)/raw/ideal/$(HANDOFF_NAME)_$*.lib \
	  HANDOFF_IDEAL_PORTS=$(HANDOFF_ABS)/raw/ideal/$(HANDOFF_NAME)_$*.ports \
	  HANDOFF_DRIVES=$(HANDOFF_ABS)/raw/ideal/$(HANDOFF_NAME)_$*.drives \
	  $(call HANDOFF_RUN,$(HANDOFF_VIEW_SCRIPTS)/timing_model.tcl,timing_model_$*)

$(HANDOFF_DIR)/patched/$(HANDOFF_NAME)_%.lib: $(HANDOFF_DIR)/raw/$(HANDOFF_NAME)_%.lib \
  $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_%.lib $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_%.ports \
  $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_%.drives $(HANDOFF_STAMPS)/timing_model.stamp
	mkdir -p $(HANDOFF_DIR)/patched
	python3 scripts/model_patch.py --model $< --ideal $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_$*.lib \
	  --ports $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_$*.ports \
	  --drives $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_$*.drives \
	  --sdc $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(call handoff_model_mode,$*).sdc -o $@

.SECONDARY: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/raw/$(HANDOFF_NAME)_$(model).lib \
  $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_$(model).lib $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_$(model).ports \
  $(HANDOFF_DIR)/raw/ideal/$(HANDOFF_NAME)_$(model).drives $(HANDOFF_DIR)/patched/$(HANDOFF_NAME)_$(model).lib)

# The patched model timed at the SDC's own driving cell and load, flat and through the model in a small top, as
# make model-check times it; scripts/model_calibrate.py raises the setup checks of each input whose requirement
# through the model is later than flat by that difference. One thread a session, as the model check.
HANDOFF_CALIBRATE := $(HANDOFF_DIR)/calibrate
HANDOFF_CALIBRATE_SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=1 \
  WORK_HOME=$(abspath $(HANDOFF_CALIBRATE)) \
  RESULTS_DIR=$(abspath $(HANDOFF_CALIBRATE)) \
  LOG_DIR=$(abspath $(HANDOFF_CALIBRATE))/logs \
  REPORTS_DIR=$(abspath $(HANDOFF_CALIBRATE))/reports \
  OBJECTS_DIR=$(abspath $(HANDOFF_CALIBRATE))/objects \
  run RUN_SCRIPT=$(abspath $(HANDOFF_VIEW_SCRIPTS)/model_check.tcl) RUN_LOG_NAME_STEM=$(1) > /dev/null \
  || { tail -n 20 $(abspath $(HANDOFF_CALIBRATE))/logs/$(1).log; exit 1; }

$(HANDOFF_CALIBRATE)/top.v $(HANDOFF_CALIBRATE)/ports.txt &: $(HANDOFF_DIR)/$(HANDOFF_NAME).v \
  $(HANDOFF_STAMPS)/calibrate.stamp
	mkdir -p $(HANDOFF_CALIBRATE)/logs
	python3 scripts/model_check.py top $< -o $(HANDOFF_CALIBRATE)/top.v --ports $(HANDOFF_CALIBRATE)/ports.txt

$(HANDOFF_CALIBRATE)/%/rows.csv: $(HANDOFF_DIR)/patched/$(HANDOFF_NAME)_%.lib $(HANDOFF_DIR)/$(HANDOFF_NAME).v \
  $(HANDOFF_DIR)/$(HANDOFF_NAME).spef $(HANDOFF_DIR)/$(HANDOFF_NAME)_func.sdc $(HANDOFF_DIR)/$(HANDOFF_NAME)_shift.sdc \
  $(HANDOFF_CALIBRATE)/top.v $(HANDOFF_CALIBRATE)/ports.txt $(HANDOFF_STAMPS)/calibrate.stamp
	rm -rf $(HANDOFF_CALIBRATE)/$*
	mkdir -p $(HANDOFF_CALIBRATE)/$* $(HANDOFF_CALIBRATE)/logs
	MODEL_CHECK_WAY=flat HANDOFF_CORNER=$(handoff_corner_$(call handoff_model_corner,$*)) \
	  MODEL_CHECK_SDC=$(HANDOFF_ABS)/$(HANDOFF_NAME)_$(call handoff_model_mode,$*).sdc \
	  MODEL_CHECK_OUT=$(abspath $(HANDOFF_CALIBRATE))/$*/flat \
	  HANDOFF_NETLIST=$(HANDOFF_ABS)/$(HANDOFF_NAME).v HANDOFF_SPEF=$(HANDOFF_ABS)/$(HANDOFF_NAME).spef \
	  MODEL_CHECK_DRIVER= MODEL_CHECK_LOAD= \
	  $(call HANDOFF_CALIBRATE_SESSION,$*_flat)
	MODEL_CHECK_WAY=model HANDOFF_CORNER=$(handoff_corner_$(call handoff_model_corner,$*)) \
	  MODEL_CHECK_SDC=$(abspath $(HANDOFF_CALIBRATE))/$*/flat/top.sdc \
	  MODEL_CHECK_OUT=$(abspath $(HANDOFF_CALIBRATE))/$*/model \
	  MODEL_CHECK_LIBERTY=$(HANDOFF_ABS)/patched/$(HANDOFF_NAME)_$*.lib \
	  MODEL_CHECK_TOP=$(abspath $(HANDOFF_CALIBRATE))/top.v \
	  $(call HANDOFF_CALIBRATE_SESSION,$*_model)
	python3 scripts/model_check.py compare --flat $(HANDOFF_CALIBRATE)/$*/flat --model $(HANDOFF_CALIBRATE)/$*/model \
	  --ports $(HANDOFF_CALIBRATE)/ports.txt --mode $(call handoff_model_mode,$*) \
	  --corner $(call handoff_model_corner,$*) --boundary sdc \
	  --sdc $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(call handoff_model_mode,$*).sdc \
	  -o $@.part > $(HANDOFF_CALIBRATE)/$*/compare.log; \
	  status=$$?; if [ $$status -eq 2 ]; then cat $(HANDOFF_CALIBRATE)/$*/compare.log; rm -f $@.part; exit 2; fi
	mv $@.part $@

$(HANDOFF_DIR)/calibrated/$(HANDOFF_NAME)_%.lib: $(HANDOFF_DIR)/patched/$(HANDOFF_NAME)_%.lib \
  $(HANDOFF_CALIBRATE)/%/rows.csv $(HANDOFF_STAMPS)/calibrate.stamp
	mkdir -p $(HANDOFF_DIR)/calibrated
	python3 scripts/model_calibrate.py --model $< --rows $(HANDOFF_CALIBRATE)/$*/rows.csv -o $@

.SECONDARY: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_CALIBRATE)/$(model)/rows.csv \
  $(HANDOFF_DIR)/calibrated/$(HANDOFF_NAME)_$(model).lib)

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_DIR)/calibrated/$(HANDOFF_NAME)_%.lib
	$(call handoff_stamp,$<,$@,/* generated by make handoff (flow/handoff/timing_model.tcl$(comma) scripts/model_patch.py and scripts/model_calibrate.py) from the routed database; do not edit */)

$(HANDOFF_DIR)/$(HANDOFF_NAME)_pins.csv: $(HANDOFF_DIR)/$(HANDOFF_NAME).def $(HANDOFF_STAMPS)/pin_order.stamp
	python3 scripts/pin_order.py $< -o $@

# the view check on damaged copies, each of which must fail for its own reason, a missing view, which must stop
# it, and extraction rules with more models than the one that the views take
handoff_case = python3 tests/cases/views_bad.py $(1) --views $(HANDOFF_DIR) --out $(HANDOFF_CASES)/$(1) && \
  { $(call handoff_check,$(HANDOFF_CASES)/$(1)) > $(HANDOFF_CASES)/$(1).log; test $$? -eq $(2); } && \
  grep -F '$(3)' $(HANDOFF_CASES)/$(1).log

handoff-check-cases: handoff
	mkdir -p $(HANDOFF_CASES)
	$(call handoff_case,missing_pin,1,FAIL LEF: lacks the pin iss_valid[0])
	$(call handoff_case,fast_from_slow,1,FAIL func ff Liberty: output delay of iss_valid[0] from clk)
	$(call handoff_case,swapped_pins,1,FAIL pin order: line 3 differs)
	$(call handoff_case,missing_view,2,ERROR cannot check the views)
	python3 tests/cases/views_three_models.py $(HANDOFF_DIR)/extraction.rules $(HANDOFF_CASES)/three_models.rules
	! HANDOFF_DB=$(HANDOFF_ABS)/$(HANDOFF_NAME).odb HANDOFF_RULES=$(abspath $(HANDOFF_CASES))/three_models.rules \
	  HANDOFF_DEF=/dev/null HANDOFF_NETLIST=/dev/null HANDOFF_LEF=/dev/null HANDOFF_SPEF=/dev/null \
	  $(call HANDOFF_RUN,$(HANDOFF_VIEW_SCRIPTS)/layout_views.tcl,three_models,$(abspath $(HANDOFF_CASES)))
	grep "holds 3 extraction models" $(HANDOFF_CASES)/three_models.log

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CASES)
