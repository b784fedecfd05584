# synthesis, cell count and equivalence; the top-level Makefile includes this file and runs from the repository root

SYNTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_VT ?= LVT RVT
SYNTH_EFFORT ?= high
SYNTH_HIERARCHY ?= flat
# empty keeps the default of the RTL
QUEUE_DEPTH ?=

SYNTH_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_ROOT)/design.json)
SYNTH_INPUTS := $(addprefix $(SYNTH_ROOT)/,$(SYNTH_SOURCES) design.json constraints/func.sdc constraints/common.tcl tools/synth.tcl)
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_EMPTY :=
SYNTH_COMMA := ,
SYNTH_SPACE := $(SYNTH_EMPTY) $(SYNTH_EMPTY)

# the constraints source the port budget procedures of the sign-off command
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# input stamps
# the netlist is the same at any thread count, so SYNTH_THREADS is left out
SYNTH_STAMPS := $(SYNTH_DIR)/stamps

# the recipes below count as inputs too
SYNTH_STAMP_INPUTS := $(SYNTH_INPUTS) $(SIGNOFF_SDC) $(SYNTH_ROOT)/tools/synth.mk --setting 'SYNTH_VT=$(SYNTH_VT)' \
  --setting 'SYNTH_EFFORT=$(SYNTH_EFFORT)' --setting 'QUEUE_DEPTH=$(QUEUE_DEPTH)'

STAMP_ARGUMENTS += --stamp $(STAMP_DIR)/synthesis-tool.stamp --command 'gatesyn --version' \
  --stamp $(SYNTH_STAMPS)/synth.stamp $(SYNTH_STAMP_INPUTS) --setting 'SYNTH_HIERARCHY=$(SYNTH_HIERARCHY)' \
  --stamp $(SYNTH_STAMPS)/modules.stamp $(SYNTH_STAMP_INPUTS) \
  --stamp $(SYNTH_STAMPS)/sdc.stamp $(SYNTH_ROOT)/constraints/flow.sdc $(SYNTH_ROOT)/constraints/common.tcl $(SIGNOFF_SDC)

SYNTH_COMMON_STAMPS := $(STAMP_DIR)/synthesis-tool.stamp $(STAMP_DIR)/platform.stamp

# one synthesis into the folder $(1), with hierarchy $(2)
synth_run = mkdir -p $(1) && rm -rf $(1)/stages && \
	gatesyn --run-record $(1)/synth.run.json $(SYNTH_ROOT)/tools/synth.tcl \
	    root=$(SYNTH_ROOT) platform=$(FLOW_HOME)/platforms/asap7 out=$(abspath $(1)) threads=$(SYNTH_THREADS) \
	    "vt=$(SYNTH_VT)" effort=$(SYNTH_EFFORT) \
	    depth=$(QUEUE_DEPTH) hierarchy=$(2) "sources=$(SYNTH_SOURCES)" \
	    > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }

.PHONY: synth synth-count synth-modules equivalence

synth: $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth.sdc synth-count synth-modules

$(SYNTH_DIR)/synth.v: $(SYNTH_STAMPS)/synth.stamp $(SYNTH_COMMON_STAMPS)
	@test -n "$(SYNTH_SOURCES)" || { echo "design.json lists no sources"; exit 1; }
	$(call synth_run,$(SYNTH_DIR),$(SYNTH_HIERARCHY))
	@grep -h "FLOW-040\|PROOF-001\|clock gates:" $(SYNTH_DIR)/synth.log

# layout reads one SDC that stands alone, so the shared part is copied in place of its source line
$(SYNTH_DIR)/synth.sdc: $(SYNTH_STAMPS)/sdc.stamp
	@mkdir -p $(SYNTH_DIR)
	sed -e '/^source .*common\.tcl\]$$/{r $(SYNTH_ROOT)/constraints/common.tcl' -e 'd}' \
	    $(SYNTH_ROOT)/constraints/flow.sdc > $@
	@grep -q "at_mean_arrival ring_clk" $@ || { echo "$@: common.tcl was not copied in"; rm -f $@; exit 1; }

synth-count: $(SYNTH_DIR)/synth.v
	python3 $(SYNTH_ROOT)/scripts/cell_count.py --top isq --max-slvt-percent 25 $< \
	    > $(SYNTH_DIR)/reports/cell_count.txt || { cat $(SYNTH_DIR)/reports/cell_count.txt; exit 1; }
	@tail -n 8 $(SYNTH_DIR)/reports/cell_count.txt

# a flat netlist names no module in its logic cells, so the count by module comes from a second build with the
# hierarchy kept; its total is a few percent above the flat one
$(SYNTH_DIR)/modules/synth.v: $(SYNTH_STAMPS)/modules.stamp $(SYNTH_COMMON_STAMPS)
	@test -n "$(SYNTH_SOURCES)" || { echo "design.json lists no sources"; exit 1; }
	$(call synth_run,$(SYNTH_DIR)/modules,kept)

synth-modules: $(SYNTH_DIR)/modules/synth.v
	python3 $(SYNTH_ROOT)/scripts/cell_count.py --top isq $< > $(SYNTH_DIR)/reports/cell_count_by_module.txt
	@cat $(SYNTH_DIR)/reports/cell_count_by_module.txt

# equivalence of a netlist with the RTL
# a scan netlist (any SDFH cell) is checked with scan_en held at 0 and without scan_out, in both designs
NETLIST ?= $(SYNTH_DIR)/synth.v
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_WALL ?= 3600
SCAN ?= $(if $(shell grep -l -m1 'SDFH' $(NETLIST) 2>/dev/null),1,0)
EQCHECK_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(SYNTH_LIB_DIR)/fakeregfile_32x46.lib $(SYNTH_LIB_DIR)/fakeram7_64x21.lib
EQCHECK_LIB_LIST := [$(subst $(SYNTH_SPACE),$(SYNTH_COMMA)$(SYNTH_SPACE),$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))]

# a proof is kept while the netlist is older than it and its stamps are unchanged; the inner stages of
# synthesis only guide the checker, so they are left out
EQCHECK_NAME := $(basename $(notdir $(NETLIST)))
EQCHECK_STAMP := build/eqcheck/stamps/$(EQCHECK_NAME).stamp
EQCHECK_PASSED := build/eqcheck/$(EQCHECK_NAME)/passed

STAMP_ARGUMENTS += --stamp $(STAMP_DIR)/equivalence-tool.stamp --command 'eqcheck --version' \
  --stamp $(EQCHECK_STAMP) $(addprefix $(SYNTH_ROOT)/,$(SYNTH_SOURCES)) $(SYNTH_ROOT)/design.json \
    $(SYNTH_ROOT)/tools/eqcheck $(SYNTH_ROOT)/tools/synth.mk --setting 'NETLIST=$(NETLIST)' --setting 'QUEUE_DEPTH=$(QUEUE_DEPTH)' \
    --setting 'SCAN=$(SCAN)' --setting 'SYNTH_HIERARCHY=$(SYNTH_HIERARCHY)'

equivalence: $(EQCHECK_PASSED)
	@tail -n 1 $(dir $(EQCHECK_PASSED))eqcheck.log

# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs in in/
$(EQCHECK_PASSED): $(NETLIST) $(EQCHECK_STAMP) $(STAMP_DIR)/equivalence-tool.stamp $(SYNTH_COMMON_STAMPS)
	@test -d $(EQCHECK_HINTS) || { echo "eqcheck: no synthesis stages in $(EQCHECK_HINTS)"; exit 1; }
	set -e; \
	work=$$(realpath -m build)/eqcheck/$(EQCHECK_NAME); \
	rm -rf $$work; mkdir -p $$work/in; \
	gatesyn ref --top isq $(if $(QUEUE_DEPTH),-G QUEUE_DEPTH=$(QUEUE_DEPTH)) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    $(if $(filter kept,$(SYNTH_HIERARCHY)),--hierarchical) $(if $(filter 1,$(SCAN)),--remove-port scan_out) \
	    --findings $$work/in/reference.findings -o $$work/in/reference.v $(addprefix $(SYNTH_ROOT)/,$(SYNTH_SOURCES)) \
	    > $$work/reference.log 2>&1 || { tail -n 20 $$work/reference.log; exit 1; }; \
	grep "^\(x\|undriven\|full_case\|parallel_case\|z\) " $$work/in/reference.findings || true; \
	if [ "$(SCAN)" = 1 ]; then \
	    python3 $(SYNTH_ROOT)/tools/eqcheck/remove_output.py --top isq --port scan_out $(NETLIST) > $$work/in/netlist.v; \
	else \
	    cp $(NETLIST) $$work/in/netlist.v; \
	fi; \
	cp -r $(EQCHECK_HINTS) $$work/in/stages; \
	{ sed -e "s|@LIBERTY@|$(EQCHECK_LIB_LIST)|" -e "s|@WALL@|$(EQCHECK_WALL)|" $(SYNTH_ROOT)/tools/eqcheck/job.yaml; \
	  if [ "$(SCAN)" = 1 ]; then cat $(SYNTH_ROOT)/tools/eqcheck/scan.yaml; fi; } > $$work/job.yaml; \
	cd $$work && eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$$?; \
	test $$status -eq 0 || { tail -n 1 eqcheck.log; exit 1; }; \
	touch passed
