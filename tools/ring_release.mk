# ring node across a ring reset release whose two first stages resolve it at different ring_clk edges; the
# top-level Makefile includes this file and runs from the repository root

RING_RELEASE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RING_RELEASE_DIR ?= build/ring_release
# the folder whose rtl/ is copied for each run, another checkout's for instance
RING_RELEASE_SOURCE ?= $(RING_RELEASE_ROOT)
RING_RELEASE_THREADS := 4
RING_RELEASE_TIMEOUT ?= 300
RING_RELEASE_SEED ?= 1
RING_RELEASE_PYTHON ?= python3

RING_RELEASE_ABS := $(abspath $(RING_RELEASE_DIR))
RING_RELEASE_RTL := $(shell $(RING_RELEASE_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(RING_RELEASE_ROOT)/design.json 2>/dev/null)
RING_RELEASE_MACROS := $(RING_RELEASE_ROOT)/model/fakeram7_64x21.sv $(RING_RELEASE_ROOT)/model/fakeregfile_32x46.sv
RING_RELEASE_CELLS := $(wildcard $(RING_RELEASE_ROOT)/sim/*.sv)
RING_RELEASE_BENCH := $(RING_RELEASE_ROOT)/tests/ring_release/ring_release_tb.sv
RING_RELEASE_PATCHES := $(RING_RELEASE_ROOT)/tests/cases

RING_RELEASE_SIM := timeout $(RING_RELEASE_TIMEOUT) poppy sim --threads $(RING_RELEASE_THREADS) \
  --build-threads $(RING_RELEASE_THREADS) --timescale 1ns/1ps --seed $(RING_RELEASE_SEED)

# copy of the RTL in folder $(1), with the patches $(2) of tests/cases applied in order
ring_release_copy = { rm -rf $(1) && mkdir -p $(1) && \
  ( cd $(RING_RELEASE_SOURCE) && cp --parents $(RING_RELEASE_RTL) $(1) ) && \
  $(foreach name,$(2),{ patch -s --fuzz=0 -d $(1) -p1 < $(RING_RELEASE_PATCHES)/$(name).patch || \
    { echo "$(name).patch does not apply to the RTL of $(RING_RELEASE_SOURCE)"; false; }; } &&) true; }

# run $(1) on the RTL with the patches $(2) and the plusargs $(3); passes only on the verdict line of a
# finished run
ring_release_run = { echo "== $(1)"; \
  test -n "$(RING_RELEASE_RTL)" || { echo "no RTL files in design.json"; false; } && \
  $(call ring_release_copy,$(RING_RELEASE_ABS)/$(1),$(2)) && \
  printf '%s\n' $(addprefix $(RING_RELEASE_ABS)/$(1)/,$(RING_RELEASE_RTL)) $(RING_RELEASE_CELLS) \
    $(RING_RELEASE_MACROS) $(RING_RELEASE_BENCH) > $(RING_RELEASE_ABS)/$(1)/files.f && \
  { $(RING_RELEASE_SIM) -f $(RING_RELEASE_ABS)/$(1)/files.f --top ring_release_tb $(3) \
      > $(RING_RELEASE_ABS)/$(1)/sim.log 2>&1; status=$$?; \
    test $$status -ne 124 || echo "stopped after $(RING_RELEASE_TIMEOUT) s"; \
    grep -h "^power-up\|^ring reset\|RING RELEASE\|ERROR\|rror\|FATAL" $(RING_RELEASE_ABS)/$(1)/sim.log | \
      head -n 20; \
    test $$status -eq 0 && grep -q "^RING RELEASE PASS" $(RING_RELEASE_ABS)/$(1)/sim.log; }; }

.PHONY: ring-release ring-release-cases

# as it stands, then with each first stage late in turn; every run is made and reported
ring-release:
	@status=0; \
	$(call ring_release_run,nominal,,) || status=1; \
	$(call ring_release_run,late_reset,ring_release_late_reset,+late_release=1) || status=1; \
	$(call ring_release_run,late_edge,ring_release_late_edge,+late_release=1) || status=1; \
	test $$status -eq 0 || echo "ring-release failed"; \
	exit $$status

# ready formed from u_ring_reset alone, with u_ring_edge late: the waiting write is taken while the registers
# are still held in reset, and the read must return the default
RING_RELEASE_CASE := $(RING_RELEASE_ABS)/one_synchronizer
RING_RELEASE_CASE_PATCHES := ring_release_one_synchronizer ring_release_late_edge

ring-release-cases:
	@mkdir -p $(RING_RELEASE_ABS)
	@if ( $(call ring_release_run,one_synchronizer,$(RING_RELEASE_CASE_PATCHES),+late_release=1) ) \
	    > $(RING_RELEASE_CASE).log 2>&1; then \
	  echo "ring-release passed the bad input ring_release_one_synchronizer"; exit 1; fi
	@grep -q "^RING RELEASE FAIL: power-up: read of 0x40 returned 17, not 4" $(RING_RELEASE_CASE)/sim.log || \
	  { echo "ring-release failed the bad input ring_release_one_synchronizer for another reason"; \
	    cat $(RING_RELEASE_CASE).log; exit 1; }
	@grep -h "^RING RELEASE FAIL" $(RING_RELEASE_CASE)/sim.log
	@echo "ring-release fails the bad input ring_release_one_synchronizer on the lost write, as it must"
