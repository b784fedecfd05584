FLOW_HOME   ?= /opt/orfs/flow
PNR_EXE     ?= /usr/local/bin/laypnr
PNR_CORES   ?= 8
PNR_DIR     ?= build/pnr
SYNTH_DIR   ?= build/synth
PNR_PYTHON  ?= python3
PNR_REPORT_CORNERS ?= slow fast typical

PNR_ABS     := $(abspath $(PNR_DIR))
PNR_CONFIG  := $(abspath flow/config.mk)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; -max_slew is its aim at the
# register pins, below the sign-off limit of 60 ps at the typical corner
PNR_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 60

# The platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is added here.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  CTS_ARGS='$(PNR_CTS_ARGS)' \
  DESIGN_CONFIG=$(PNR_CONFIG) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_CORES) \
  WORK_HOME=$(PNR_ABS) \
  RESULTS_DIR=$(PNR_ABS) \
  LOG_DIR=$(PNR_ABS)/logs \
  REPORTS_DIR=$(PNR_ABS)/reports \
  OBJECTS_DIR=$(PNR_ABS)/objects \
  SDC_FILE=$(abspath $(SYNTH_DIR))/synth.sdc \
  DONT_USE_CELLS='$(PNR_DONT_USE)'

# database of one stage as DEF, for the open tools and the floorplan check
pnr_def = ODB_FILE=$(PNR_ABS)/$(1).odb DEF_FILE=$(PNR_ABS)/$(1).def \
  $(PNR_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(PNR_ABS)/logs/$(1).def.log 2>&1

# flow checks in a session of their own; a finding ends make with an error
pnr_check = $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/check_design.tcl) \
  RUN_LOG_NAME_STEM=check_$(1) CHECK_STAGE=$(1) CHECK_ODB=$(2)

PNR_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x21.lef

# input stamps
# every stage takes the router's version, the flow's scripts, the platform and the settings below, and a
# stage with hooks of its own also takes the stamp of those files
PNR_STAMPS := $(PNR_DIR)/stamps
PNR_COMMON_STAMPS := $(STAMP_DIR)/platform.stamp $(STAMP_DIR)/flow.stamp $(STAMP_DIR)/router.stamp \
  $(PNR_STAMPS)/settings.stamp

STAMP_ARGUMENTS += --stamp $(STAMP_DIR)/router.stamp --command '$(PNR_EXE) -version'

# the flow is no checkout, so its make files and scripts are taken whole
STAMP_ARGUMENTS += --stamp $(STAMP_DIR)/flow.stamp $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/util

# results may depend on the thread count, and on the recipes of this file
STAMP_ARGUMENTS += --stamp $(PNR_STAMPS)/settings.stamp tools/pnr.mk --setting 'PNR_CORES=$(PNR_CORES)' \
  --setting 'DONT_USE_CELLS=$(PNR_DONT_USE)'

PNR_FLOORPLAN_HOOKS := flow/config.mk flow/outline.tcl flow/dont_use.tcl flow/pins.tcl flow/scan_swap.tcl
PNR_TREE_HOOKS := flow/sram_clock_detach.tcl flow/sram_clock_attach.tcl flow/post_cts.tcl flow/parasitics.tcl \
  flow/port_buffers.tcl

# the flow reads config.mk at every step and the wire values at every design load, so both go in
# with the first step, which loads the netlist
STAMP_ARGUMENTS += \
  --stamp $(PNR_STAMPS)/1_synth.stamp flow/config.mk flow/parasitics.tcl \
  --stamp $(PNR_STAMPS)/2_1_floorplan.stamp $(PNR_FLOORPLAN_HOOKS) \
  --stamp $(PNR_STAMPS)/2_2_floorplan_macro.stamp flow/macros.tcl \
  --stamp $(PNR_STAMPS)/2_3_floorplan_tapcell.stamp flow/tapcell.tcl \
  --stamp $(PNR_STAMPS)/2_4_floorplan_pdn.stamp flow/pdn.tcl \
  --stamp $(PNR_STAMPS)/check.stamp flow/check_design.tcl \
  --stamp $(PNR_STAMPS)/3_1_place_gp_skip_io.stamp flow/scan_stitch.tcl \
  --stamp $(PNR_STAMPS)/3_6_place_repair_timing.stamp flow/place_repair.tcl flow/dont_use.tcl flow/port_buffers.tcl \
  --stamp $(PNR_STAMPS)/write_netlist.stamp flow/write_netlist.tcl \
  --stamp $(PNR_STAMPS)/report_placed.stamp flow/report_placed.tcl \
  --stamp $(PNR_STAMPS)/4_cts.stamp $(PNR_TREE_HOOKS) --setting 'CTS_ARGS=$(PNR_CTS_ARGS)' \
  --stamp $(PNR_STAMPS)/reports.stamp scripts/clock_report.tcl scripts/vt_share.py \
    --setting 'PNR_REPORT_CORNERS=$(PNR_REPORT_CORNERS)'

.PHONY: pnr-floorplan pnr-place pnr-report pnr-check pnr-check-cases pnr-pictures pnr-clean
.PHONY: pnr-cts pnr-route pnr-final pnr-reports pnr-report-cases pnr-final-pictures

pnr-floorplan: $(PNR_DIR)/floorplan.checked
pnr-place: $(PNR_DIR)/place.checked

$(PNR_DIR)/1_2_yosys.v: $(SYNTH_DIR)/synth.v
	mkdir -p $(PNR_DIR)/logs
	cp $< $@

$(PNR_DIR)/1_2_yosys.sdc: $(SYNTH_DIR)/synth.sdc
	mkdir -p $(PNR_DIR)/logs
	cp $< $@

$(PNR_DIR)/1_synth.odb: $(PNR_DIR)/1_2_yosys.v $(PNR_DIR)/1_2_yosys.sdc $(PNR_STAMPS)/1_synth.stamp $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-1_synth
	$(call pnr_def,1_synth)

$(PNR_DIR)/2_1_floorplan.odb: $(PNR_DIR)/1_synth.odb $(PNR_STAMPS)/2_1_floorplan.stamp $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-2_1_floorplan
	$(call pnr_def,2_1_floorplan)

$(PNR_DIR)/2_2_floorplan_macro.odb: $(PNR_DIR)/2_1_floorplan.odb $(PNR_STAMPS)/2_2_floorplan_macro.stamp $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-2_2_floorplan_macro
	$(call pnr_def,2_2_floorplan_macro)

$(PNR_DIR)/2_3_floorplan_tapcell.odb: $(PNR_DIR)/2_2_floorplan_macro.odb $(PNR_STAMPS)/2_3_floorplan_tapcell.stamp \
    $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-2_3_floorplan_tapcell
	$(call pnr_def,2_3_floorplan_tapcell)

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/2_3_floorplan_tapcell.odb $(PNR_STAMPS)/2_4_floorplan_pdn.stamp $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call pnr_def,2_floorplan)

$(PNR_DIR)/floorplan.checked: $(PNR_DIR)/2_floorplan.odb $(PNR_STAMPS)/check.stamp $(PNR_COMMON_STAMPS)
	rm -f $@
	$(call pnr_check,floorplan,2_floorplan.odb)
	touch $@

$(PNR_DIR)/3_1_place_gp_skip_io.odb: $(PNR_DIR)/2_floorplan.odb $(PNR_DIR)/floorplan.checked \
    $(PNR_STAMPS)/3_1_place_gp_skip_io.stamp $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-3_1_place_gp_skip_io
	$(call pnr_def,3_1_place_gp_skip_io)

$(PNR_DIR)/3_3_place_gp.odb: $(PNR_DIR)/3_1_place_gp_skip_io.odb $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-3_2_place_iop do-3_3_place_gp
	$(call pnr_def,3_3_place_gp)

$(PNR_DIR)/3_4_place_resized.odb: $(PNR_DIR)/3_3_place_gp.odb $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-3_4_place_resized
	$(call pnr_def,3_4_place_resized)

$(PNR_DIR)/3_5_place_dp.odb: $(PNR_DIR)/3_4_place_resized.odb $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-3_5_place_dp
	$(call pnr_def,3_5_place_dp)

# setup repair on the legal placement; its result is the placed database
$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_5_place_dp.odb $(PNR_STAMPS)/3_6_place_repair_timing.stamp $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-3_place.sdc do-3_6_place_repair_timing
	cp $(PNR_DIR)/3_6_place_repair_timing.odb $@
	$(call pnr_def,3_place)

# netlist of the placed design, for the equivalence check
$(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb $(PNR_STAMPS)/write_netlist.stamp $(STAMP_DIR)/router.stamp
	ODB_FILE=$(PNR_ABS)/3_place.odb VERILOG_FILE=$(PNR_ABS)/3_place.v \
	  $(PNR_EXE) -exit -no_init flow/write_netlist.tcl > $(PNR_ABS)/logs/3_place.v.log 2>&1

$(PNR_DIR)/place.checked: $(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.v $(PNR_STAMPS)/check.stamp $(PNR_COMMON_STAMPS)
	rm -f $@
	$(call pnr_check,place,3_place.odb)
	touch $@

# clock tree, then setup and hold repair against port budgets that follow the tree
pnr-cts: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb $(PNR_DIR)/place.checked $(PNR_STAMPS)/4_cts.stamp $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-4_1_cts do-4_cts
	$(call pnr_def,4_cts)

# global route with its repair, detailed route, fill cells
pnr-route: $(PNR_DIR)/5_route.odb

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/4_cts.odb $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-5_1_grt

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_1_grt.odb $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-5_2_route

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_2_route.odb $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and parasitics, then the GDS merged with the cells' and macros' views
pnr-final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(PNR_DIR)/final.v

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_route.odb $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(PNR_DIR)/6_final.sdc $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb
	test -s $@

# the flow merges the GDS in KLayout
STAMP_ARGUMENTS += --stamp $(STAMP_DIR)/klayout.stamp --command 'klayout -v'

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb $(STAMP_DIR)/klayout.stamp $(PNR_COMMON_STAMPS)
	$(PNR_FLOW) do-gds

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.%: $(PNR_DIR)/6_final.odb
	cp $(PNR_DIR)/6_final.$* $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/6_final.gds
	cp $< $@

# clock skew and insertion delay at each corner, and the SLVT share, of the final design
pnr_clock_report = $(PNR_FLOW) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
  RUN_LOG_NAME_STEM=clock_report_$(1) CLOCK_REPORT_CORNER=$(1) CLOCK_REPORT_CLOCKS='clk ring_clk' \
  CLOCK_REPORT_DEF=$(2) CLOCK_REPORT_SDC=$(3) CLOCK_REPORT_SPEF=$(4) CLOCK_REPORT_FILE=$(5)

pnr-reports: $(PNR_DIR)/reports.checked
	@for corner in $(PNR_REPORT_CORNERS); do cat $(PNR_DIR)/reports/clock_$$corner.rpt; done
	@cat $(PNR_DIR)/reports/vt_share.txt

$(PNR_DIR)/reports.checked: $(PNR_DIR)/final.def $(PNR_STAMPS)/reports.stamp $(PNR_COMMON_STAMPS)
	rm -f $@
	for corner in $(PNR_REPORT_CORNERS); do \
	  $(call pnr_clock_report,$$corner,$(PNR_ABS)/final.def,$(abspath $(SYNTH_DIR))/synth.sdc,$(PNR_ABS)/6_final.spef,$(PNR_ABS)/reports/clock_$$corner.rpt) \
	    > /dev/null || { tail -n 5 $(PNR_DIR)/logs/clock_report_$$corner.log; exit 1; }; \
	done
	$(PNR_PYTHON) scripts/vt_share.py --limit 25 $(PNR_DIR)/final.def > $(PNR_DIR)/reports/vt_share.txt || \
	  { cat $(PNR_DIR)/reports/vt_share.txt; exit 1; }
	touch $@

# pictures, drawn by OpenROAD
STAMP_ARGUMENTS += --stamp $(STAMP_DIR)/openroad.stamp --command 'openroad -version' \
  --stamp $(PNR_STAMPS)/pictures.stamp scripts/pictures.tcl
PNR_PICTURE_STAMPS := $(PNR_STAMPS)/pictures.stamp $(STAMP_DIR)/openroad.stamp $(STAMP_DIR)/platform.stamp

# pictures of stage $(1)
pnr_picture = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_STAGE=$(1) PNR_DIR=$(PNR_DIR) \
  openroad -no_init -exit scripts/pictures.tcl > $(PNR_DIR)/logs/picture_$(1).log 2>&1

pnr-final-pictures: $(PNR_DIR)/6_final_cells.png

$(PNR_DIR)/6_final_cells.png: $(PNR_DIR)/final.def $(PNR_PICTURE_STAMPS)
	$(call pnr_picture,6_final)

# the report scripts on bad inputs, each of which must fail for its own reason: a design without a
# clock tree, and a DEF over the SLVT limit
pnr-report-cases: $(PNR_DIR)/3_place.def $(PNR_DIR)/final.def
	mkdir -p $(PNR_CASES)
	! $(call pnr_clock_report,slow,$(PNR_ABS)/3_place.def,$(abspath $(SYNTH_DIR))/synth.sdc,$(PNR_ABS)/6_final.spef,$(PNR_CASES)/clock_placed.rpt) \
	  LOG_DIR=$(PNR_CASES) > /dev/null
	grep -h "has no tree" $(PNR_CASES)/clock_report_slow.log
	$(PNR_PYTHON) scripts/vt_share.py --limit 25 tests/cases/vt_share_over_limit.def; test $$? -eq 1

# placed timing at the slow corner (ideal clocks) and the global route estimate
pnr-report: $(PNR_DIR)/report_placed.done
	@cat $(PNR_DIR)/logs/report_placed.log

$(PNR_DIR)/report_placed.done: $(PNR_DIR)/place.checked $(PNR_STAMPS)/report_placed.stamp $(PNR_COMMON_STAMPS)
	rm -f $@
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=report_placed > /dev/null || \
	  { tail -n 20 $(PNR_DIR)/logs/report_placed.log; exit 1; }
	touch $@

pnr-check: $(PNR_DIR)/place.checked
	$(PNR_PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	  --netlist-def $(PNR_DIR)/1_synth.def --floorplan-def $(PNR_DIR)/2_floorplan.def \
	  --placed-def $(PNR_DIR)/3_place.def --lef $(PNR_LEFS)

pnr-pictures: $(PNR_DIR)/place.checked $(PNR_DIR)/2_floorplan_cells.png $(PNR_DIR)/3_place_cells.png

$(PNR_DIR)/2_floorplan_cells.png $(PNR_DIR)/3_place_cells.png: $(PNR_DIR)/%_cells.png: $(PNR_DIR)/%.odb $(PNR_PICTURE_STAMPS)
	$(call pnr_picture,$*)

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.sdc $(PNR_DIR)/*.checked $(PNR_DIR)/*.done $(PNR_DIR)/*.tcl \
	  $(PNR_DIR)/*.png \
	  $(PNR_DIR)/*.v $(PNR_DIR)/*.gds $(PNR_DIR)/*.spef $(PNR_DIR)/route.guide \
	  $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/objects $(PNR_DIR)/cases

# the checks on the bad inputs of tests/cases, each of which must fail
PNR_CASES := $(PNR_ABS)/cases
pnr-check-cases: $(PNR_DIR)/2_floorplan.odb $(PNR_DIR)/3_place.odb
	mkdir -p $(PNR_CASES)
	RESULTS_DIR=$(PNR_ABS) BAD_ODB=$(PNR_CASES)/2_floorplan_bad.odb \
	  $(PNR_EXE) -exit -no_init tests/cases/flow_bad_floorplan.tcl > $(PNR_CASES)/flow_bad_floorplan.log 2>&1
	! $(PNR_FLOW) LOG_DIR=$(PNR_CASES) REPORTS_DIR=$(PNR_CASES) run RUN_SCRIPT=$(abspath flow/check_design.tcl) \
	  RUN_LOG_NAME_STEM=check_bad_floorplan CHECK_STAGE=floorplan CHECK_ODB=$(PNR_CASES)/2_floorplan_bad.odb
	! $(PNR_FLOW) LOG_DIR=$(PNR_CASES) REPORTS_DIR=$(PNR_CASES) SDC_FILE=$(abspath tests/cases/flow_bad_constraints.sdc) \
	  run RUN_SCRIPT=$(abspath flow/check_design.tcl) RUN_LOG_NAME_STEM=check_bad_constraints \
	  CHECK_STAGE=floorplan CHECK_ODB=2_floorplan.odb
	! $(PNR_PYTHON) scripts/check_floorplan.py --config tests/cases/floorplan_bad_layers.mk \
	  --netlist-def $(PNR_DIR)/1_synth.def --floorplan-def $(PNR_DIR)/2_floorplan.def \
	  --placed-def $(PNR_DIR)/3_place.def --lef $(PNR_LEFS)
