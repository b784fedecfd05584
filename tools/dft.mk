# scan shift simulation and four-state check; the top-level Makefile includes this file and runs from the
# repository root

DFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= build/pnr
DFT_DIR ?= build/dft
DFT_THREADS ?= 4
DFT_TIMEOUT ?= 1800
DFT_SEED ?= 1
DFT_PYTHON ?= python3

# NETLIST from the command line or the environment selects a netlist; the default of synth.mk does not
DFT_NETLIST := $(if $(filter command line environment%,$(origin NETLIST)),$(NETLIST))
SCAN_NETLIST := $(or $(DFT_NETLIST),$(PNR_DIR)/3_place.v)

DFT_ABS := $(abspath $(DFT_DIR))
DFT_RTL := $(shell $(DFT_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DFT_ROOT)/design.json 2>/dev/null)
DFT_MACROS := $(DFT_ROOT)/model/fakeram7_64x21.sv $(DFT_ROOT)/model/fakeregfile_32x46.sv
DFT_RTL_CELLS := $(wildcard $(DFT_ROOT)/sim/*.sv)

# the kit models are RVT only; the LVT and SLVT cells are run-time copies with the suffix changed
DFT_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_KIT_FILES := asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020 \
  asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101
DFT_CELLS := $(foreach file,$(DFT_KIT_FILES),$(foreach vt,R L SL,$(DFT_ABS)/cells/$(file)_$(vt).v))

DFT_SIM := timeout $(DFT_TIMEOUT) poppy sim --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) \
  --timescale 1ns/1ps --seed $(DFT_SEED) +seed=$(DFT_SEED)
# gate-level runs start from X, with the kit's cell models and without their timing
DFT_GATE_OPTIONS := -nospecify

$(DFT_ABS)/cells/%_R.v: $(STAMP_DIR)/platform.stamp
	@mkdir -p $(@D)
	@cp $(DFT_KIT_MODELS)/$*.v $@

$(DFT_ABS)/cells/%_L.v: $(STAMP_DIR)/platform.stamp
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(DFT_KIT_MODELS)/$*.v > $@

$(DFT_ABS)/cells/%_SL.v: $(STAMP_DIR)/platform.stamp
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(DFT_KIT_MODELS)/$*.v > $@

# input stamps
# a passed check is kept while its netlist is older than the result and its stamps are unchanged; the
# stamp names the netlist, so a check of another netlist is run anew
DFT_STAMPS := $(DFT_DIR)/stamps
DFT_X_NAME := $(if $(DFT_NETLIST),x_check_$(basename $(notdir $(DFT_NETLIST))),x_check_rtl)

STAMP_ARGUMENTS += --stamp $(STAMP_DIR)/simulator.stamp --command 'poppy --version' \
  --stamp $(DFT_STAMPS)/scan_flush.stamp $(DFT_ROOT)/tools/dft.mk $(DFT_MACROS) $(DFT_ROOT)/tests/scan/scan_flush_tb.sv \
    $(DFT_ROOT)/scripts/scan_chains.py --setting 'NETLIST=$(SCAN_NETLIST)' --setting 'DFT_SEED=$(DFT_SEED)' \
  --stamp $(DFT_STAMPS)/$(DFT_X_NAME).stamp $(if $(DFT_NETLIST),,$(addprefix $(DFT_ROOT)/,$(DFT_RTL)) $(DFT_RTL_CELLS)) \
    $(DFT_ROOT)/tools/dft.mk $(DFT_MACROS) $(DFT_ROOT)/tests/scan/x_check_tb.sv --setting 'NETLIST=$(DFT_NETLIST)' --setting 'DFT_SEED=$(DFT_SEED)'

# chains of netlist $(1) traced into folder $(2)
dft_chains = { mkdir -p $(2) && \
  $(DFT_PYTHON) $(DFT_ROOT)/scripts/scan_chains.py $(1) --plusargs $(2)/chains.f > $(2)/chains.txt; \
  status=$$?; cat $(2)/chains.txt; test $$status -eq 0; }

# shift simulation of netlist $(1) against the chain description $(2), in folder $(3)
dft_flush = { mkdir -p $(3) && \
  { printf '%s\n' $(DFT_CELLS) $(DFT_MACROS) $(abspath $(1)) $(DFT_ROOT)/tests/scan/scan_flush_tb.sv; cat $(2); } \
    > $(3)/files.f && \
  { $(DFT_SIM) $(DFT_GATE_OPTIONS) -f $(3)/files.f --top scan_flush_tb > $(3)/sim.log 2>&1; status=$$?; \
    test $$status -ne 124 || echo "stopped after $(DFT_TIMEOUT) s"; \
    grep -h "^chain\|SCAN FLUSH\|rror\|FATAL" $(3)/sim.log | head -n 30; \
    test $$status -eq 0 && grep -q "^SCAN FLUSH PASS" $(3)/sim.log; }; }

# four-state run of the sources in $(1), with simulator options $(2), in folder $(3)
dft_x_check = { mkdir -p $(3) && \
  printf '%s\n' $(1) $(DFT_ROOT)/tests/scan/x_check_tb.sv > $(3)/files.f && \
  { $(DFT_SIM) $(2) -f $(3)/files.f --top x_check_tb > $(3)/sim.log 2>&1; status=$$?; \
    test $$status -ne 124 || echo "stopped after $(DFT_TIMEOUT) s"; \
    grep -h "^resets\|^idle\|^traffic\|^ring\|^judged\|X CHECK\|rror\|FATAL" $(3)/sim.log | head -n 30; \
    test $$status -eq 0 && grep -q "^X CHECK PASS" $(3)/sim.log; }; }

.PHONY: scan-flush x-check scan-flush-cases x-check-cases dft-cases

# the summary of a run is printed from summary.txt, also when the check is kept
scan-flush: $(DFT_ABS)/scan_flush/passed
	@cat $(DFT_ABS)/scan_flush/summary.txt

$(DFT_ABS)/scan_flush/passed: $(DFT_CELLS) $(SCAN_NETLIST) $(DFT_STAMPS)/scan_flush.stamp $(STAMP_DIR)/simulator.stamp
	@rm -f $@ && mkdir -p $(@D)
	@{ $(call dft_chains,$(SCAN_NETLIST),$(@D)) && \
	   $(call dft_flush,$(SCAN_NETLIST),$(@D)/chains.f,$(@D)); } > $(@D)/summary.txt || \
	  { cat $(@D)/summary.txt; exit 1; }
	@touch $@

x-check: $(DFT_ABS)/$(DFT_X_NAME)/passed
	@cat $(DFT_ABS)/$(DFT_X_NAME)/summary.txt

ifeq ($(DFT_NETLIST),)
$(DFT_ABS)/x_check_rtl/passed: $(DFT_STAMPS)/x_check_rtl.stamp $(STAMP_DIR)/simulator.stamp
	@test -n "$(DFT_RTL)" || { echo "x-check: no RTL files in design.json"; exit 1; }
	@rm -f $@ && mkdir -p $(@D)
	@$(call dft_x_check,$(addprefix $(DFT_ROOT)/,$(DFT_RTL)) $(DFT_RTL_CELLS) $(DFT_MACROS),,$(@D)) \
	  > $(@D)/summary.txt || { cat $(@D)/summary.txt; exit 1; }
	@touch $@
else
$(DFT_ABS)/$(DFT_X_NAME)/passed: $(DFT_CELLS) $(DFT_NETLIST) $(DFT_STAMPS)/$(DFT_X_NAME).stamp $(STAMP_DIR)/simulator.stamp
	@rm -f $@ && mkdir -p $(@D)
	@$(call dft_x_check,$(DFT_CELLS) $(DFT_MACROS) $(abspath $(DFT_NETLIST)),$(DFT_GATE_OPTIONS),$(@D)) \
	  > $(@D)/summary.txt || { cat $(@D)/summary.txt; exit 1; }
	@touch $@
endif

# bad inputs, each of which must fail for the reason given
DFT_CASES := $(DFT_ABS)/cases
DFT_BAD := $(DFT_PYTHON) $(DFT_ROOT)/tests/cases/dft_bad_netlist.py

dft-cases: scan-flush-cases x-check-cases

# each bad netlist fails the whole target, and its simulation fails as well against the chains of the good netlist
scan-flush-cases: $(DFT_CELLS) $(SCAN_NETLIST)
	@rm -rf $(DFT_CASES)/scan && mkdir -p $(DFT_CASES)/scan
	@$(call dft_chains,$(SCAN_NETLIST),$(DFT_CASES)/scan/good) > /dev/null
	@for kind in scan_cut scan_enable scan_swap; do \
	  echo "== $$kind"; \
	  $(DFT_BAD) --kind $$kind $(SCAN_NETLIST) -o $(DFT_CASES)/scan/$$kind.v || exit 1; \
	  if ( $(call dft_chains,$(DFT_CASES)/scan/$$kind.v,$(DFT_CASES)/scan/$$kind) > /dev/null && \
	       $(call dft_flush,$(DFT_CASES)/scan/$$kind.v,$(DFT_CASES)/scan/$$kind/chains.f,$(DFT_CASES)/scan/$$kind) \
	       > /dev/null ); then \
	    echo "$$kind: scan-flush passed a bad netlist"; exit 1; \
	  fi; \
	  echo "whole target:"; \
	  grep -h "^FAIL" $(DFT_CASES)/scan/$$kind/chains.txt; \
	  grep -h "FATAL\|^chain .*mismatches" $(DFT_CASES)/scan/$$kind/sim.log 2>/dev/null; \
	  if ( $(call dft_flush,$(DFT_CASES)/scan/$$kind.v,$(DFT_CASES)/scan/good/chains.f,$(DFT_CASES)/scan/$$kind/against_good) \
	       > /dev/null ); then \
	    echo "$$kind: the shift simulation passed a bad netlist"; exit 1; \
	  fi; \
	  grep -q "SCAN FLUSH FAIL" $(DFT_CASES)/scan/$$kind/against_good/sim.log || \
	    { echo "$$kind: the shift simulation did not run to its verdict"; tail -n 5 $(DFT_CASES)/scan/$$kind/against_good/sim.log; exit 1; }; \
	  echo "simulation against the chains of the good netlist:"; \
	  grep -h "FATAL\|^chain .*mismatches" $(DFT_CASES)/scan/$$kind/against_good/sim.log; \
	done

# an RTL copy without the reset of the credit count, and a netlist whose iss_valid register never loads
x-check-cases: $(addprefix $(DFT_ROOT)/,$(DFT_RTL)) $(DFT_RTL_CELLS) $(DFT_MACROS) $(DFT_CELLS) $(SCAN_NETLIST)
	@rm -rf $(DFT_CASES)/x && mkdir -p $(DFT_CASES)/x/rtl_credit_reset
	@cd $(DFT_ROOT) && cp --parents $(DFT_RTL) $(DFT_CASES)/x/rtl_credit_reset/
	@patch -s -d $(DFT_CASES)/x/rtl_credit_reset -p1 < $(DFT_ROOT)/tests/cases/x_check_credit_reset.patch || \
	  { echo "x_check_credit_reset.patch no longer applies to the RTL"; exit 1; }
	@echo "== rtl_credit_reset"
	@if ( $(call dft_x_check,$(addprefix $(DFT_CASES)/x/rtl_credit_reset/,$(DFT_RTL)) $(DFT_RTL_CELLS) $(DFT_MACROS),,$(DFT_CASES)/x/rtl_credit_reset) > /dev/null ); then \
	  echo "rtl_credit_reset: x-check passed a bad input"; exit 1; fi
	@grep -q "X CHECK: crd_count is unknown" $(DFT_CASES)/x/rtl_credit_reset/sim.log || \
	  { echo "rtl_credit_reset: failed for another reason"; tail -n 5 $(DFT_CASES)/x/rtl_credit_reset/sim.log; exit 1; }
	@grep -h -m 2 "X CHECK" $(DFT_CASES)/x/rtl_credit_reset/sim.log; grep -h "FATAL" $(DFT_CASES)/x/rtl_credit_reset/sim.log
	@echo "== hold_x"
	@$(DFT_BAD) --kind hold_x $(SCAN_NETLIST) -o $(DFT_CASES)/x/hold_x.v
	@if ( $(call dft_x_check,$(DFT_CELLS) $(DFT_MACROS) $(DFT_CASES)/x/hold_x.v,$(DFT_GATE_OPTIONS),$(DFT_CASES)/x/hold_x) > /dev/null ); then \
	  echo "hold_x: x-check passed a bad input"; exit 1; fi
	@grep -q "X CHECK: iss_valid is unknown" $(DFT_CASES)/x/hold_x/sim.log || \
	  { echo "hold_x: failed for another reason"; tail -n 5 $(DFT_CASES)/x/hold_x/sim.log; exit 1; }
	@grep -h -m 2 "X CHECK" $(DFT_CASES)/x/hold_x/sim.log; grep -h "FATAL" $(DFT_CASES)/x/hold_x/sim.log
