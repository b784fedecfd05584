FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/isq.toml
SIGNOFF_OUT := build/signoff

.PHONY: all bench mutants coverage early floorplan-check ci signoff own-checks clean readme-picture equivalence-placed

all: pnr-place

include tools/synth.mk
include tools/pnr.mk
include tools/dft.mk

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
ci: bench coverage mutants pnr-place equivalence-placed early floorplan-check

equivalence-placed: $(PNR_DIR)/place.checked
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_DIR)/3_place.v

# the whole sign-off from a clean checkout: every stage to GDS, the sign-off command, and the
# project's own checks of what it does not measure
signoff: pnr-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: pnr-final
	$(MAKE) --no-print-directory pnr-reports
	$(MAKE) --no-print-directory pnr-check
	$(MAKE) --no-print-directory scan-flush NETLIST=$(PNR_DIR)/final.v
	$(MAKE) --no-print-directory x-check
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_DIR)/final.v

clean:
	rm -rf build/*

# the small layout picture of the README, from the newest placed or routed design
README_STAGE ?= 3_place
readme-picture: $(PNR_DIR)/$(README_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(README_STAGE) PNR_DIR=$(PNR_DIR) PICTURE_RESOLUTION=0.25 \
	  PICTURE_OUT=runs/layout.png openroad -no_init -exit scripts/pictures.tcl > $(PNR_DIR)/logs/readme_picture.log 2>&1
