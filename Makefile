FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/isq.toml
SIGNOFF_ECO_CONFIG := signoff/isq_eco.toml
SIGNOFF_LEAKAGE_CONFIG := signoff/isq_leakage.toml
SIGNOFF_OUT := build/signoff
# options of the whole runs, such as --record or -j N
SIGNOFF_OPTIONS ?= -j 8

.PHONY: all bench mutants coverage early floorplan-check ci signoff own-checks eco-own-checks leakage-own-checks
.PHONY: kit-update kit-update-cases model-check-input-cases
.PHONY: clean readme-picture equivalence-placed reset-paths reset-paths-cases

all: pnr-place

# input stamps
# a stage depends on stamps of its committed inputs, settings and tool versions rather than on their dates,
# so that a fresh checkout over a kept build/ redoes only what changed; outputs of other stages in build/
# stay prerequisites by date
STAMP_DIR := build/stamps
STAMP_ARGUMENTS = --stamp $(STAMP_DIR)/platform.stamp $(FLOW_HOME)/platforms/asap7

include tools/synth.mk
include tools/synth_cases.mk
include tools/pnr.mk
include tools/eco.mk
include eco/eco_check.mk
include tools/leakage.mk
include tools/leakage_probe.mk
include leakage/checks.mk
include tools/handoff.mk
include tools/model_check.mk
include tools/dft.mk
include tools/ring_release.mk

# function: design description, testbench, mutants and coverage on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# constraints and taps on the placed design
early: $(PNR_DIR)/place.checked
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out $(SIGNOFF_OUT)/early

floorplan-check: pnr-check

# what every landing runs
ci: bench coverage mutants kit-update-cases leakage-measure-cases model-check-input-cases pnr-place equivalence-placed early \
  floorplan-check reset-paths reset-paths-cases ring-release ring-release-cases

equivalence-placed: $(PNR_DIR)/place.checked
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_DIR)/3_place.v

# the whole sign-off from a clean checkout: every stage to GDS, the kit-update ECO, the leakage recovery on its
# database and the hand-off views, the sign-off command at each level, and the project's own checks of what it
# does not measure
signoff: pnr-final eco leakage handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	signoff run $(SIGNOFF_LEAKAGE_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory leakage-own-checks || status=1; \
	exit $$status

own-checks: pnr-final
	$(MAKE) --no-print-directory pnr-reports
	$(MAKE) --no-print-directory pnr-check
	$(MAKE) --no-print-directory scan-flush NETLIST=$(PNR_DIR)/final.v
	$(MAKE) --no-print-directory x-check
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_DIR)/final.v
	$(MAKE) --no-print-directory reset-paths NETLIST=$(PNR_DIR)/final.v
	$(MAKE) --no-print-directory reset-paths-cases
	$(MAKE) --no-print-directory ring-release
	$(MAKE) --no-print-directory ring-release-cases

# the same on the ECO's database, with the ECO's own limits
eco-own-checks: eco
	$(MAKE) --no-print-directory eco-reports
	$(MAKE) --no-print-directory eco-check
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO_DIR)/final.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_DIR)/final.v
	$(MAKE) --no-print-directory reset-paths NETLIST=$(ECO_DIR)/final.v

# the same on the recovered database, with the swap's own limits, the leakage saving, the view check and the check
# of the timing models against the flat timing
leakage-own-checks: leakage handoff
	$(MAKE) --no-print-directory leakage-reports
	$(MAKE) --no-print-directory leakage-check
	$(MAKE) --no-print-directory leakage-check-cases
	$(MAKE) --no-print-directory leakage-measure
	$(MAKE) --no-print-directory leakage-gds-check
	$(MAKE) --no-print-directory leakage-gds-check-cases
	$(MAKE) --no-print-directory scan-flush NETLIST=$(LEAKAGE_DIR)/final.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(LEAKAGE_DIR)/final.v
	$(MAKE) --no-print-directory reset-paths NETLIST=$(LEAKAGE_DIR)/final.v
	$(MAKE) --no-print-directory model-check-cases
	$(MAKE) --no-print-directory model-check

# paths from the assertion of each reset to the storage that it leaves uncleared (scripts/reset_paths.tcl), on
# the synthesized netlist or on NETLIST; each run writes its report to build/reset_paths/FOLDER_FILE/report.txt
RESET_PATHS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_PATHS_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(RESET_PATHS_LIB_DIR)/asap7sc7p5t_, \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(RESET_PATHS_LIB_DIR)/fakeregfile_32x46.lib $(RESET_PATHS_LIB_DIR)/fakeram7_64x21.lib
RESET_PATHS_NETLIST := $(if $(filter command line environment%,$(origin NETLIST)),$(NETLIST),$(SYNTH_DIR)/synth.v)
RESET_PATHS_DIR := build/reset_paths
# named by the netlist's folder and file, such as pnr_final
RESET_PATHS_NAME := $(notdir $(patsubst %/,%,$(dir $(RESET_PATHS_NETLIST))))_$(basename $(notdir $(RESET_PATHS_NETLIST)))

# netlist $(1) into folder $(2); passes only on the verdict line of a finished run
reset_paths_run = { rm -rf $(2) && mkdir -p $(2) && \
  RESET_PATHS_LIBERTY="$(RESET_PATHS_LIBS)" RESET_PATHS_NETLIST=$(abspath $(1)) \
  RESET_PATHS_RESETS="rst_n u_core_reset ring_rst_n u_ring_reset" RESET_PATHS_REPORT=$(abspath $(2))/report.txt \
  sta -no_init -exit scripts/reset_paths.tcl > $(2)/sta.log 2>&1; status=$$?; \
  grep -h "^reset \|^RESET PATHS" $(2)/report.txt 2>/dev/null; \
  test $$status -eq 0 && grep -q "^RESET PATHS PASS" $(2)/report.txt || { tail -n 5 $(2)/sta.log; false; }; }

reset-paths: $(RESET_PATHS_NETLIST)
	@$(call reset_paths_run,$(RESET_PATHS_NETLIST),$(RESET_PATHS_DIR)/$(RESET_PATHS_NAME))

# the check on the RTL with the transfer start formed from the ring reset again, which must fail on the paths
# from ring_rst_n to the source word and the request
reset-paths-cases: $(SYNTH_CASE_DIR)/reset_paths_ring_start/synth.v
	@mkdir -p $(RESET_PATHS_DIR)
	@if ( $(call reset_paths_run,$<,$(RESET_PATHS_DIR)/case_ring_start) ) > $(RESET_PATHS_DIR)/case_ring_start.log; then \
	  echo "reset-paths passed the bad input reset_paths_ring_start"; exit 1; fi
	@grep -q "^RESET PATHS FAIL" $(RESET_PATHS_DIR)/case_ring_start/report.txt && \
	  grep -q "reached: u_ring.request" $(RESET_PATHS_DIR)/case_ring_start/report.txt && \
	  grep -q "reached: u_ring.source\[20\]" $(RESET_PATHS_DIR)/case_ring_start/report.txt || \
	  { echo "reset-paths failed the bad input reset_paths_ring_start for another reason"; \
	    cat $(RESET_PATHS_DIR)/case_ring_start.log; exit 1; }
	@echo "reset-paths fails the bad input reset_paths_ring_start on the request and the source word, as it must"

# kit update: banned cells, layer RC and extraction rules with the raised capacitance
kit-update: $(ECO_KIT_FILES)
	@cat $(ECO_KIT_DIR)/kit_update.log

kit-update-cases:
	python3 tests/cases/kit_update_bad_inputs.py --flow-home $(FLOW_HOME) --work build/kit_cases

# the compare of the timing model check on small written runs, one good and several bad
model-check-input-cases:
	python3 tests/cases/model_check_bad_inputs.py --work build/model_check_input_cases

clean:
	rm -rf build/*

# the small layout picture of the README, from the newest placed or routed design
README_STAGE ?= 3_place
readme-picture: $(PNR_DIR)/$(README_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(README_STAGE) PNR_DIR=$(PNR_DIR) PICTURE_RESOLUTION=0.25 \
	  PICTURE_OUT=runs/layout.png openroad -no_init -exit scripts/pictures.tcl > $(PNR_DIR)/logs/readme_picture.log 2>&1

# stamps are written here, once, while make reads its files and before it compares any date. a new stage
# appends "--stamp FILE" to STAMP_ARGUMENTS in an include above this point, followed by its committed input
# files or folders, --setting NAME=VALUE for each variable that changes its result and --command for each
# tool version, and lists FILE as a prerequisite in place of those inputs. a stamp is touched only when
# its content changes, and an input that cannot be read or a version command that fails stops make.

# cleaning and the sign-off command's own steps read no stamp
STAMP_FREE_GOALS := clean pnr-clean bench mutants coverage model-check-input-cases

# -n and -q leave the stamps as they are, so that a look with other settings costs no rebuild; a stamp
# that would change is made phony instead, and the stages behind it show as out of date
STAMP_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

ifneq ($(filter-out $(STAMP_FREE_GOALS),$(or $(MAKECMDGOALS),all)),)
STAMPS_CHANGED := $(shell python3 scripts/stamp.py $(if $(STAMP_DRY_RUN),--dry-run) \
  --cache $(STAMP_DIR)/digests.json $(STAMP_ARGUMENTS))
ifneq ($(.SHELLSTATUS),0)
$(error the input stamps could not be written)
endif
.PHONY: $(STAMPS_CHANGED)
endif
