# a probe of the leakage stage's local check (leakage/probe.tcl), run on demand and by no other target;
# tools/leakage.mk must be included first
LEAKAGE_PROBE_DIR ?= build/leakage_probe
LEAKAGE_PROBE_ABS := $(abspath $(LEAKAGE_PROBE_DIR))

leakage_probe = $(LEAKAGE_FLOW) run RUN_SCRIPT=$(abspath leakage/probe.tcl) RUN_LOG_NAME_STEM=probe_$(1) \
  LOG_DIR=$(LEAKAGE_PROBE_ABS)/logs PROBE_PART=$(1) PROBE_ODB=$(ECO_ABS)/eco.odb PROBE_SPEF=$(ECO_ABS)/6_final.spef \
  PROBE_SDC=$(abspath constraints/func.sdc) PROBE_REPORT=$(LEAKAGE_PROBE_ABS)/$(1).rpt \
  PROBE_FLOOR=$$(( $(LEAKAGE_SETUP_FLOOR) + $(LEAKAGE_SETUP_GUARD) )) PROBE_THREADS=$(LEAKAGE_THREADS) \
  PROBE_SWAPS=$(LEAKAGE_ABS)/reports/swaps.rpt PROBE_CASES=3 > /dev/null \
  || { tail -n 20 $(LEAKAGE_PROBE_DIR)/logs/probe_$(1).log; exit 1; }

.PHONY: leakage-probe

leakage-probe: $(LEAKAGE_DIR)/leakage.odb $(ECO_DIR)/eco.odb $(ECO_DIR)/6_final.spef
	rm -rf $(LEAKAGE_PROBE_DIR)
	mkdir -p $(LEAKAGE_PROBE_DIR)/logs
	$(call leakage_probe,replay)
	$(call leakage_probe,miss)
	@cat $(LEAKAGE_PROBE_DIR)/replay.rpt $(LEAKAGE_PROBE_DIR)/miss.rpt
