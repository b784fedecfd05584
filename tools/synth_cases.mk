# the RTL with a patch of tests/cases applied, synthesized as tools/synth.mk does it, into $(SYNTH_CASE_DIR)/NAME:
# the bad inputs of checks that read the synthesized netlist. The top-level Makefile includes this file after
# tools/synth.mk and runs from the repository root.

SYNTH_CASE_DIR ?= build/synth_cases

$(SYNTH_CASE_DIR)/%/synth.v: $(SYNTH_ROOT)/tests/cases/%.patch $(SYNTH_INPUTS)
	rm -rf $(SYNTH_CASE_DIR)/$* && mkdir -p $(SYNTH_CASE_DIR)/$*/root
	cd $(SYNTH_ROOT) && cp --parents $(SYNTH_SOURCES) constraints/func.sdc constraints/common.tcl \
	    $(abspath $(SYNTH_CASE_DIR)/$*/root)
	patch -s -d $(SYNTH_CASE_DIR)/$*/root -p1 < $< || { echo "$*.patch no longer applies to the RTL"; exit 1; }
	gatesyn --run-record $(SYNTH_CASE_DIR)/$*/synth.run.json $(SYNTH_ROOT)/tools/synth.tcl \
	    root=$(abspath $(SYNTH_CASE_DIR)/$*/root) platform=$(FLOW_HOME)/platforms/asap7 \
	    out=$(abspath $(SYNTH_CASE_DIR)/$*) threads=$(SYNTH_THREADS) "vt=$(SYNTH_VT)" effort=$(SYNTH_EFFORT) \
	    depth=$(QUEUE_DEPTH) hierarchy=flat "sources=$(SYNTH_SOURCES)" \
	    > $(SYNTH_CASE_DIR)/$*/synth.log 2>&1 || { tail -n 20 $(SYNTH_CASE_DIR)/$*/synth.log; exit 1; }
