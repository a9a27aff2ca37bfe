# PHYSICAL FLOW
# Stages rerun when the content of their inputs changes, not their dates: each stage depends on a stamp that
# holds the hashes of its inputs, and the stamp is rewritten only when a hash differs.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
STAMPS := $(FLOW_BUILD)/stamps
NUM_CORES ?= 8
LANES ?= 16
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SRAM_MASTERS := fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(FLOW_BUILD)/lib/$(master).lib)
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/rosalind_ilp/base

export FLOW_HOME FLOW_BUILD
export SRAM_LIB_DIR := $(abspath $(FLOW_BUILD)/lib)
export SYNTH_NETLIST := $(FLOW_BUILD)/1_synth.v
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
RUN_STAGE = mkdir -p $(FLOW_BUILD)/logs && set -o pipefail && $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(or $(2),$(1)).log

.PHONY: power-census synth floorplan place cts global-route route eco final gds views check-final clock-ir clock-ir-fails check-lef check-lef-fails check-views check-views-fails handoff-sdc check-handoff-sdc \
  check-handoff-sdc-fails ci-flow flow-checks check-floorplan check-floorplan-fails ir clean-flow FORCE
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/7_detail_place.odb
cts: $(FLOW_BUILD)/8_cts.odb
global-route: $(FLOW_BUILD)/9_global_route.odb
route: $(FLOW_BUILD)/10_detail_route.odb
eco: $(FLOW_BUILD)/11_eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/reports/12_slack.txt
gds: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.lef $(FLOW_BUILD)/final_slow.lib $(FLOW_BUILD)/final_fast.lib \
  $(FLOW_BUILD)/final_slow_min.lib $(FLOW_BUILD)/final_fast_min.lib $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLOW_BUILD)/handoff_$(mode)_$(corner).sdc))
handoff-sdc: $(HANDOFF_SDCS)
ci-flow: flow-checks check-floorplan check-floorplan-fails

# STAMPS
STAGE_COMMON := flow/settings.tcl flow/libraries.tcl
HASH_synth = $(RTL_FILES) flow/config.mk flow/synth.tcl $(SRAM_LIBS)
VARS_synth = $(LANES) $(DONT_USE_CELLS)
HASH_floorplan = $(SYNTH_NETLIST) flow/floorplan.tcl flow/pin_order.txt $(STAGE_COMMON)
HASH_scan_swap = $(FLOW_BUILD)/2_floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON)
HASH_pdn = $(FLOW_BUILD)/3_scan.odb flow/pdn.tcl flow/bumps.tcl $(STAGE_COMMON)
HASH_global_place = $(FLOW_BUILD)/4_pdn.odb flow/global_place.tcl constraints/func.sdc $(STAGE_COMMON)
HASH_scan_stitch = $(FLOW_BUILD)/5_global_place.odb flow/scan_stitch.tcl $(STAGE_COMMON)
HASH_detail_place = $(FLOW_BUILD)/6_scan_stitch.odb flow/detail_place.tcl flow/path_summary.tcl constraints/func.sdc \
  $(STAGE_COMMON)
# The stages from the tree on read both corners in place of the common libraries.
STAGE_CORNERS := flow/settings.tcl flow/corners.tcl flow/stage_reports.tcl
HASH_cts = $(FLOW_BUILD)/7_detail_place.odb flow/cts.tcl flow/path_summary.tcl flow/clock_report.tcl \
  constraints/func.sdc $(STAGE_CORNERS)
HASH_global_route = $(FLOW_BUILD)/8_cts.odb flow/global_route.tcl flow/path_summary.tcl flow/clock_report.tcl \
  constraints/func.sdc $(STAGE_CORNERS)
HASH_detail_route = $(FLOW_BUILD)/9_global_route.odb flow/detail_route.tcl flow/settings.tcl
HASH_net_names = $(FLOW_BUILD)/10_detail_route.odb flow/net_names.tcl flow/settings.tcl
HASH_route_spef = $(FLOW_BUILD)/10_named.odb flow/extract.tcl flow/settings.tcl
HASH_slew_repair = $(FLOW_BUILD)/10_named.odb $(FLOW_BUILD)/10_named.spef flow/slew_repair.tcl constraints/func.sdc \
  $(STAGE_CORNERS)
HASH_slew_spef = $(FLOW_BUILD)/10_slew.odb flow/extract.tcl flow/settings.tcl
HASH_eco = $(FLOW_BUILD)/10_slew.odb $(FLOW_BUILD)/10_slew.spef flow/eco.tcl constraints/func.sdc \
  $(STAGE_CORNERS)
HASH_final = $(FLOW_BUILD)/11_eco.odb flow/final.tcl $(STAGE_COMMON)
HASH_final_spef = $(FLOW_BUILD)/final.odb flow/extract.tcl flow/settings.tcl
HASH_final_reports = $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/final_reports.tcl flow/path_summary.tcl \
  constraints/func.sdc $(STAGE_CORNERS)
HASH_gds = $(FLOW_BUILD)/final.def flow/gds.sh
HASH_views = $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/views.tcl flow/view_libraries.tcl \
  constraints/func.sdc $(STAGE_COMMON)
HASH_handoff_sdc = $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/handoff_sdc.tcl flow/view_libraries.tcl \
  constraints/func.sdc constraints/shift.sdc $(STAGE_COMMON)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASH_$*); echo "$(VARS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sha: | $(SRAM_LIBS)
$(STAMPS)/floorplan.sha: | $(FLOW_BUILD)/1_synth.v
$(STAMPS)/scan_swap.sha: | $(FLOW_BUILD)/2_floorplan.odb
$(STAMPS)/pdn.sha: | $(FLOW_BUILD)/3_scan.odb
$(STAMPS)/global_place.sha: | $(FLOW_BUILD)/4_pdn.odb
$(STAMPS)/scan_stitch.sha: | $(FLOW_BUILD)/5_global_place.odb
$(STAMPS)/detail_place.sha: | $(FLOW_BUILD)/6_scan_stitch.odb
$(STAMPS)/cts.sha: | $(FLOW_BUILD)/7_detail_place.odb
$(STAMPS)/global_route.sha: | $(FLOW_BUILD)/8_cts.odb
$(STAMPS)/detail_route.sha: | $(FLOW_BUILD)/9_global_route.odb
$(STAMPS)/net_names.sha: | $(FLOW_BUILD)/10_detail_route.odb
$(STAMPS)/route_spef.sha: | $(FLOW_BUILD)/10_named.odb
$(STAMPS)/slew_repair.sha: | $(FLOW_BUILD)/10_named.spef
$(STAMPS)/slew_spef.sha: | $(FLOW_BUILD)/10_slew.odb
$(STAMPS)/eco.sha: | $(FLOW_BUILD)/10_slew.spef
$(STAMPS)/final.sha: | $(FLOW_BUILD)/11_eco.odb
$(STAMPS)/final_spef.sha: | $(FLOW_BUILD)/final.odb
$(STAMPS)/final_reports.sha: | $(FLOW_BUILD)/final.spef
$(STAMPS)/gds.sha: | $(FLOW_BUILD)/final.odb
$(STAMPS)/views.sha: | $(FLOW_BUILD)/final.spef
$(STAMPS)/handoff_sdc.sha: | $(FLOW_BUILD)/final.spef

# SRAM VIEWS
$(FLOW_BUILD)/lib/%.lib: flow/sram_lib.tcl
	tclsh flow/sram_lib.tcl $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# SYNTHESIS
# ORFS decides by dates, so its results are cleared first and the stamp alone decides.
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sha
	mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  RTL_FILES="$(abspath $(RTL_FILES))" LANES=$(LANES) SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES) clean_synth synth 2>&1 | tee $(FLOW_BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/rosalind_ilp/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

# STAGES
$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call RUN_STAGE,floorplan)
$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan_swap.sha
	$(call RUN_STAGE,scan_swap)
$(FLOW_BUILD)/4_pdn.odb: $(STAMPS)/pdn.sha
	$(call RUN_STAGE,pdn)
$(FLOW_BUILD)/5_global_place.odb: $(STAMPS)/global_place.sha
	$(call RUN_STAGE,global_place)
$(FLOW_BUILD)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call RUN_STAGE,scan_stitch)
$(FLOW_BUILD)/7_detail_place.odb: $(STAMPS)/detail_place.sha
	$(call RUN_STAGE,detail_place)
$(FLOW_BUILD)/8_cts.odb: $(STAMPS)/cts.sha
	$(call RUN_STAGE,cts)
$(FLOW_BUILD)/9_global_route.odb: $(STAMPS)/global_route.sha
	$(call RUN_STAGE,global_route)
$(FLOW_BUILD)/10_detail_route.odb: $(STAMPS)/detail_route.sha
	$(call RUN_STAGE,detail_route)
$(FLOW_BUILD)/10_named.odb: $(STAMPS)/net_names.sha
	$(call RUN_STAGE,net_names)
$(FLOW_BUILD)/10_named.spef: $(STAMPS)/route_spef.sha
	export EXTRACT_DB=$(FLOW_BUILD)/10_named.odb EXTRACT_SPEF=$@; $(call RUN_STAGE,extract,extract_route)
$(FLOW_BUILD)/10_slew.odb: $(STAMPS)/slew_repair.sha
	$(call RUN_STAGE,slew_repair)
$(FLOW_BUILD)/10_slew.spef: $(STAMPS)/slew_spef.sha
	export EXTRACT_DB=$(FLOW_BUILD)/10_slew.odb EXTRACT_SPEF=$@; $(call RUN_STAGE,extract,extract_slew)
$(FLOW_BUILD)/11_eco.odb: $(STAMPS)/eco.sha
	$(call RUN_STAGE,eco)

# FINAL DATABASE AND HAND-OFF VIEWS
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(STAMPS)/final.sha
	$(call RUN_STAGE,final)
$(FLOW_BUILD)/final.spef: $(STAMPS)/final_spef.sha
	export EXTRACT_DB=$(FLOW_BUILD)/final.odb EXTRACT_SPEF=$@; $(call RUN_STAGE,extract,extract_final)
$(FLOW_BUILD)/reports/12_slack.txt: $(STAMPS)/final_reports.sha
	$(call RUN_STAGE,final_reports)
$(FLOW_BUILD)/final.gds: $(STAMPS)/gds.sha
	bash flow/gds.sh $(FLOW_BUILD) 2>&1 | tee $(FLOW_BUILD)/logs/gds.log; exit $${PIPESTATUS[0]}
# Each corner's timing view is written in a session of its own, with only that corner's libraries loaded.
$(FLOW_BUILD)/final.lef $(FLOW_BUILD)/final_slow.lib $(FLOW_BUILD)/final_fast.lib $(FLOW_BUILD)/final_slow_min.lib \
  $(FLOW_BUILD)/final_fast_min.lib &: $(STAMPS)/views.sha
	export VIEW_CORNER=slow; $(call RUN_STAGE,views,views_slow)
	export VIEW_CORNER=fast; $(call RUN_STAGE,views,views_fast)
# Stand-alone SDCs for the chip, one per mode and corner, with the insertion delays that each corner measures.
$(HANDOFF_SDCS) &: $(STAMPS)/handoff_sdc.sha
	export HANDOFF_MODE=func HANDOFF_CORNER=slow; $(call RUN_STAGE,handoff_sdc,handoff_sdc_func_slow)
	export HANDOFF_MODE=func HANDOFF_CORNER=fast; $(call RUN_STAGE,handoff_sdc,handoff_sdc_func_fast)
	export HANDOFF_MODE=shift HANDOFF_CORNER=slow; $(call RUN_STAGE,handoff_sdc,handoff_sdc_shift_slow)
	export HANDOFF_MODE=shift HANDOFF_CORNER=fast; $(call RUN_STAGE,handoff_sdc,handoff_sdc_shift_fast)

# CHECKS
flow-checks: $(FLOW_BUILD)/6_scan_stitch.odb
	CHECK_DB=$(FLOW_BUILD)/6_scan_stitch.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ci_checks.log; \
	  exit $${PIPESTATUS[0]}

check-floorplan: $(FLOW_BUILD)/6_scan_stitch.odb
	CHECK_DB=$(FLOW_BUILD)/6_scan_stitch.odb SCAN_DB=$(FLOW_BUILD)/3_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# The broken database must fail the check, each fault with its own message.
check-floorplan-fails: $(FLOW_BUILD)/6_scan_stitch.odb
	$(OPENROAD) tests/cases/broken_floorplan.tcl
	! CHECK_DB=$(FLOW_BUILD)/cases/broken_floorplan.odb SCAN_DB=$(FLOW_BUILD)/cases/broken_scan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/logs/check_floorplan_broken.log 2>&1
	cat $(FLOW_BUILD)/logs/check_floorplan_broken.log
	for fault in utilization channel orientation pin_side pin_order chains layers vt_mix; do \
	  grep -q "FAIL $$fault" $(FLOW_BUILD)/logs/check_floorplan_broken.log || { echo "missed $$fault"; exit 1; }; done

# The routed design against the same targets, with the final Vt mix and wires.
check-final: $(FLOW_BUILD)/final.odb
	CHECK_DB=$(FLOW_BUILD)/final.odb SCAN_DB=$(FLOW_BUILD)/3_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# Drop at the clock cells, from the sign-off's voltage files. The broken copy has 20 mV more at one tree buffer.
IR_DIR ?= build/signoff/rosalind_ilp/ir
clock-ir: $(FLOW_BUILD)/final.odb
	CHECK_DB=$(FLOW_BUILD)/final.odb IR_DIR=$(IR_DIR) $(OPENROAD) scripts/clock_ir.tcl

clock-ir-fails: $(FLOW_BUILD)/final.odb
	python3 tests/cases/raise_clock_drop.py $(IR_DIR) $(FLOW_BUILD)/cases/ir
	! CHECK_DB=$(FLOW_BUILD)/final.odb IR_DIR=$(FLOW_BUILD)/cases/ir $(OPENROAD) scripts/clock_ir.tcl \
	  > $(FLOW_BUILD)/logs/clock_ir_broken.log 2>&1
	cat $(FLOW_BUILD)/logs/clock_ir_broken.log
	grep -q "FAIL clock_ir: VDD drops" $(FLOW_BUILD)/logs/clock_ir_broken.log
	grep -q "FAIL clock_ir: VDD drops .* at the specified load" $(FLOW_BUILD)/logs/clock_ir_broken.log

# Power by kind of cell and the hold buffers by what they feed, from the sign-off's power run of the final database.
SIGNOFF_OUT ?= build/signoff/rosalind_ilp
power-census: $(FLOW_BUILD)/final.odb
	CENSUS_DB=$(FLOW_BUILD)/final.odb SIGNOFF_OUT=$(SIGNOFF_OUT) CENSUS_OUT=$(FLOW_BUILD)/reports/power_census.txt \
	  $(OPENROAD) flow/power_census.tcl
	cat $(FLOW_BUILD)/reports/power_census.txt

# Port timing of both timing views against the final netlist and its parasitics. The broken copy of the slow view
# has 50 ps less setup constraint on mreq_valid.
VIEWS_CHECK := $(FLOW_BUILD)/views_check
STA := sta -no_init -no_splash -exit
check-views: $(FLOW_BUILD)/final_slow_min.lib $(FLOW_BUILD)/final_fast_min.lib $(FLOW_BUILD)/final.v
	VIEWS_SCRATCH=$(VIEWS_CHECK) $(STA) scripts/check_views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_views.log; \
	  exit $${PIPESTATUS[0]}

check-views-fails: $(FLOW_BUILD)/final_slow_min.lib $(FLOW_BUILD)/final_fast_min.lib $(FLOW_BUILD)/final.v
	python3 tests/cases/shift_view_arc.py $(FLOW_BUILD)/final_slow.lib $(VIEWS_CHECK)/broken/final_slow.lib mreq_valid
	! VIEWS_SCRATCH=$(VIEWS_CHECK)/broken SLOW_VIEW=$(VIEWS_CHECK)/broken/final_slow.lib $(STA) scripts/check_views.tcl \
	  > $(FLOW_BUILD)/logs/check_views_broken.log 2>&1
	cat $(FLOW_BUILD)/logs/check_views_broken.log
	grep -q "FAIL views: slow setup mreq: .* worst mreq_valid by" $(FLOW_BUILD)/logs/check_views_broken.log

# Port timing of every hand-off SDC against the project's SDC of its mode, on the final netlist and its parasitics.
# The broken copy of the functional SDC at the slow corner has 20 ps more input delay on mreq_valid.
HANDOFF_SDC_CHECK := $(FLOW_BUILD)/handoff_sdc_check
check-handoff-sdc: $(HANDOFF_SDCS) $(FLOW_BUILD)/final.v
	HANDOFF_SDC_SCRATCH=$(HANDOFF_SDC_CHECK) $(STA) scripts/check_handoff_sdc.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/check_handoff_sdc.log; exit $${PIPESTATUS[0]}

check-handoff-sdc-fails: $(HANDOFF_SDCS) $(FLOW_BUILD)/final.v
	python3 tests/cases/shift_handoff_sdc.py $(FLOW_BUILD)/handoff_func_slow.sdc \
	  $(HANDOFF_SDC_CHECK)/broken/handoff_func_slow.sdc mreq_valid
	! HANDOFF_SDC_SCRATCH=$(HANDOFF_SDC_CHECK)/broken HANDOFF_SDC_FUNC_SLOW=$(HANDOFF_SDC_CHECK)/broken/handoff_func_slow.sdc \
	  $(STA) scripts/check_handoff_sdc.tcl > $(FLOW_BUILD)/logs/check_handoff_sdc_broken.log 2>&1
	cat $(FLOW_BUILD)/logs/check_handoff_sdc_broken.log
	grep -Eq "^FAIL handoff_sdc: func slow setup inputs: 1 of .* worst mreq_valid by -(19\.99|20\.00)[0-9] ps" \
	  $(FLOW_BUILD)/logs/check_handoff_sdc_broken.log

# The abstract against the final layout: size, every signal pin, the supply ports on M8 and M9, obstructions.
check-lef: $(FLOW_BUILD)/final.lef
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_LEF=$(FLOW_BUILD)/final.lef $(OPENROAD) scripts/check_lef.tcl

# The broken copy has one pin moved, no VSS ports on M8 and an obstruction on M8.
check-lef-fails: $(FLOW_BUILD)/final.lef
	mkdir -p $(FLOW_BUILD)/cases
	python3 tests/cases/broken_lef.py $(FLOW_BUILD)/final.lef $(FLOW_BUILD)/cases/broken.lef
	! CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_LEF=$(FLOW_BUILD)/cases/broken.lef $(OPENROAD) scripts/check_lef.tcl \
	  > $(FLOW_BUILD)/logs/check_lef_broken.log 2>&1
	cat $(FLOW_BUILD)/logs/check_lef_broken.log
	grep -q "FAIL lef: pin bmv_data\[0\] is at" $(FLOW_BUILD)/logs/check_lef_broken.log
	grep -q "FAIL lef: VSS has 0 M8 ports" $(FLOW_BUILD)/logs/check_lef_broken.log
	grep -q "FAIL lef: obstruction on M8" $(FLOW_BUILD)/logs/check_lef_broken.log

# Drop maps of both rails at the specified load from the sign-off's voltage files, drawn with matplotlib from a
# virtual environment in the build folder.
IR_MAP_VENV := $(FLOW_BUILD)/venv
IR_MAP_LABEL ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)
IR_MAP_OUT ?= runs
IR_MAP_LEFS := $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

$(IR_MAP_VENV)/matplotlib-3.9.2:
	rm -rf $(IR_MAP_VENV)
	python3 -m venv $(IR_MAP_VENV)
	$(IR_MAP_VENV)/bin/pip install --quiet matplotlib==3.9.2 numpy==2.4.6
	touch $@

.PHONY: ir-maps picture-place picture-routed
ir-maps: $(IR_MAP_VENV)/matplotlib-3.9.2
	mkdir -p $(IR_MAP_OUT)
	$(IR_MAP_VENV)/bin/python scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv 0.70 $(FLOW_BUILD)/final.def \
	  "$(IR_MAP_LABEL)" $(IR_MAP_OUT)/ir_VDD.png --lef $(IR_MAP_LEFS)
	$(IR_MAP_VENV)/bin/python scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv 0.0 $(FLOW_BUILD)/final.def \
	  "$(IR_MAP_LABEL)" $(IR_MAP_OUT)/ir_VSS.png --lef $(IR_MAP_LEFS)

# IR
# The first run on the placed grid at the power-virus density, which sized M8 and M9.
ir: $(FLOW_BUILD)/7_detail_place.odb
	$(call RUN_STAGE,ir)

clean-flow:
	rm -rf $(FLOW_BUILD)

# LAYOUT PICTURE
# The viewer needs a display, so it runs offscreen.
picture-place: $(FLOW_BUILD)/7_detail_place.odb
	mkdir -p runs
	PICTURE_DB=$< PICTURE_OUT=runs/placed.png PICTURE_ROUTING=false QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

picture-routed: $(FLOW_BUILD)/final.odb
	mkdir -p runs
	PICTURE_DB=$< PICTURE_OUT=runs/routed.png PICTURE_ROUTING=true QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
