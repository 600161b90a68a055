SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# flow: platform, synthesis, floorplan and placement through OpenROAD-flow-scripts

FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_BUILD := build/flow
FLOW_CORES ?= 7
# the flow's own Makefile runs its steps one at a time, also under make -j (make ci)
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=$(FLOW_CORES)
FLOW_RESULTS := $(FLOW_BUILD)/results/sky130hd/congaree_trg/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/sky130hd/congaree_trg/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps

# each stage's own scripts and the settings in its section of flow/config.mk, by content: a stamp
# changes only when one of them does, and the flow's results depend on the stamps (flow/config.mk)
STAGE_INPUTS_synth := flow/make_platform.py
STAGE_INPUTS_floorplan := flow/floorplan_size.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl \
	flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/rc_table.tcl $(FLOW_BUILD)/platform/sky130hd/config.mk
STAGE_INPUTS_macro_place := flow/macro_place.tcl flow/regions.tcl
STAGE_INPUTS_place := flow/scan_stitch.tcl
STAGE_INPUTS_detail_place := flow/tie_padding.tcl
STAGE_INPUTS_cts := flow/clock_tree.tcl flow/sram_pin_buffers.tcl flow/post_cts.tcl flow/clock_levels.tcl flow/tie_padding.tcl constraints/func.sdc
STAGE_INPUTS_grt := flow/pre_global_route.tcl flow/post_global_route.tcl flow/pre_detail_route.tcl flow/sram_lead_trim.tcl \
	flow/tie_padding.tcl
STAGE_INPUTS_finish := $(FLOW_BUILD)/platform/sky130hd/fill.json
STAGE_SECTION_synth := design|synthesis
STAGE_SECTION_floorplan := floorplan
STAGE_SECTION_macro_place := floorplan
STAGE_SECTION_place := place
STAGE_SECTION_detail_place := detailed placement
STAGE_SECTION_cts := clock tree
STAGE_SECTION_grt := global route
STAGE_SECTION_finish := finish

.PHONY: platform synth floorplan place place-timing check-floorplan check-floorplan-fails flow-stamps \
	cts route final eco check-sram-clock check-sram-clock-fails

platform:
	python3 flow/make_platform.py --out $(FLOW_BUILD)/platform/sky130hd --lists flow

define stage_stamp
	@{ awk '/^# [a-z ]+$$/ {keep = /^# ($(STAGE_SECTION_$(1)))$$/; next} /^#/ || NF == 0 {next} keep' flow/config.mk; \
	  sha256sum $(STAGE_INPUTS_$(1)); } > $(FLOW_STAMPS)/$(1).new
	@cmp -s $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sum || mv $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sum
	@rm -f $(FLOW_STAMPS)/$(1).new
endef

flow-stamps: platform
	@mkdir -p $(FLOW_STAMPS) $(FLOW_BUILD)/constraints
	@cmp -s constraints/func.sdc $(FLOW_BUILD)/constraints/func.sdc || cp constraints/func.sdc $(FLOW_BUILD)/constraints/func.sdc
	$(call stage_stamp,synth)
	$(call stage_stamp,floorplan)
	$(call stage_stamp,macro_place)
	$(call stage_stamp,place)
	$(call stage_stamp,detail_place)
	$(call stage_stamp,cts)
	$(call stage_stamp,grt)
	$(call stage_stamp,finish)

synth: flow-stamps
	$(ORFS) synth
	openroad -python -exit -no_splash flow/unit_cells.py $(FLOW_RESULTS)/1_synth.odb | tee $(FLOW_REPORTS)/unit_cells.txt

floorplan: flow-stamps
	$(ORFS) floorplan

place: flow-stamps
	$(ORFS) place

cts: flow-stamps
	$(ORFS) cts

# global and detailed route, with filler cells
route: flow-stamps
	$(ORFS) route

# metal fill, final reports, netlist, parasitics and GDS
final: flow-stamps
	$(ORFS) final

# repair on the routed database (flow/eco.tcl), written as results eco: repair on the extracted
# parasitics, only the changed nets routed again, then fill, reports and
# GDS. A stamp of the scripts and the routed database lets a rerun skip the stage when neither
# changed.
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_BUILD)/results/sky130hd/congaree_trg/$(ECO_VARIANT)
ECO_INPUTS := flow/eco.tcl flow/check_driven.tcl flow/extract_corners.tcl flow/tie_padding.tcl \
	constraints/func.sdc flow/config.mk
eco: route
	@mkdir -p $(ECO_RESULTS) $(FLOW_STAMPS)
	@sha256sum $(ECO_INPUTS) $(FLOW_RESULTS)/5_route.odb > $(FLOW_STAMPS)/eco.new
	@if cmp -s $(FLOW_STAMPS)/eco.new $(FLOW_STAMPS)/eco.sum && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "eco: scripts and routed database unchanged, $(ECO_RESULTS) kept"; \
	else \
	  rm -f $(FLOW_STAMPS)/eco.sum $(ECO_RESULTS)/6_final.gds && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	    ECO_SOURCE=$(CURDIR)/$(FLOW_RESULTS)/5_route.odb FLOW_VARIANT=$(ECO_VARIANT) && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds && \
	  mv $(FLOW_STAMPS)/eco.new $(FLOW_STAMPS)/eco.sum; \
	fi

# hand-off views of the final database: SPEF and a timing model for each corner, each in a session
# of its own, the model from the constraints without their input drivers; then the SDC of each
# mode, the abstract, netlists and GDS; then every view is read back by the tool that uses it.
# SIGNOFF_MODE selects each mode's constraints as sign-off reads them: func.sdc holds test_mode
# and scan_en at 0 only under it, and leaves them free for the flow's repair otherwise.
VIEW_DIR := build/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_ODB ?= $(SIGNOFF_RESULTS)/6_final.odb
VIEW_GDS ?= $(SIGNOFF_RESULTS)/6_final.gds
VIEW_THREADS ?= 4
VIEW_READ = python3 flow/read_views.py --platform $(FLOW_BUILD)/platform/sky130hd --jobs $(VIEW_THREADS)

.PHONY: views views-read views-fails
views:
	mkdir -p $(VIEW_DIR)
	rm -rf $(VIEW_DIR)/congaree_trg* $(VIEW_DIR)/model
	for view in $(foreach corner,$(VIEW_CORNERS),model/func/$(corner) constraints/func/$(corner)) \
	    constraints/shift/tt_025C_1v80; do \
	  part=$${view%%/*}; mode=$${view#*/}; mode=$${mode%/*}; corner=$${view##*/}; \
	  SIGNOFF_MODE=$$mode VIEW_PART=$$part VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc VIEW_DIR=$(VIEW_DIR) \
	    VIEW_ODB=$(VIEW_ODB) PLATFORM_DIR=$(FLOW_BUILD)/platform/sky130hd \
	    openroad -exit -no_splash -threads $(VIEW_THREADS) flow/write_views.tcl > $(VIEW_DIR)/$${part}_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$${part}_$${mode}_$$corner.log; exit 1; }; \
	done
	cp $(VIEW_GDS) $(VIEW_DIR)/congaree_trg.gds
	ls -l $(VIEW_DIR)
	$(MAKE) --no-print-directory views-read

views-read:
	$(VIEW_READ) --views $(VIEW_DIR) --logs $(VIEW_DIR)/read

# figures of the integration notes from the views, the final database and the sign-off report
# (flow/integration_figures.py); the same views with one pin moved off the die edge must fail
INTEGRATION_RUN ?= $(shell git rev-parse --short HEAD)
INTEGRATION_FIGURES = python3 flow/integration_figures.py --run $(INTEGRATION_RUN) --odb $(VIEW_ODB) \
	--report $(SIGNOFF_OUT)/report.json --scan-chains $(SCAN_CHAIN_REPORT) \
	--platform $(FLOW_BUILD)/platform/sky130hd

.PHONY: integration-figures integration-figures-fails
integration-figures:
	$(INTEGRATION_FIGURES) --views $(VIEW_DIR) --out build/integration/figures.txt

integration-figures-fails:
	rm -rf build/integration/bad_views && mkdir -p build/integration/bad_views
	for view in $(abspath $(VIEW_DIR))/congaree_trg_*; do ln -s $$view build/integration/bad_views/; done
	sed '/^  PIN hit0_valid$$/,/^  END hit0_valid$$/s/RECT  0 /RECT  5 /' $(VIEW_DIR)/congaree_trg.lef \
	  > build/integration/bad_views/congaree_trg.lef
	! $(INTEGRATION_FIGURES) --views build/integration/bad_views --out build/integration/bad.txt \
	  | tee build/integration/bad.log
	grep -q "^INTEGRATION FIGURES FAIL: pin hit0_valid is not on an edge" build/integration/bad.log

# the functional views must hold test_mode and scan_en at 0; a model and constraints written at tt
# without SIGNOFF_MODE, with both ports free, must fail
.PHONY: views-mode views-mode-fails
views-mode:
	python3 flow/views_mode.py --views $(VIEW_DIR)

views-mode-fails:
	rm -rf build/views_mode_fails && mkdir -p build/views_mode_fails
	for part in model constraints; do \
	  env -u SIGNOFF_MODE VIEW_PART=$$part VIEW_CORNER=tt_025C_1v80 VIEW_MODE=func VIEW_SDC=constraints/func.sdc \
	    VIEW_DIR=build/views_mode_fails VIEW_ODB=$(VIEW_ODB) PLATFORM_DIR=$(FLOW_BUILD)/platform/sky130hd \
	    openroad -exit -no_splash -threads $(VIEW_THREADS) flow/write_views.tcl > build/views_mode_fails/$$part.log 2>&1 \
	    || { tail -20 build/views_mode_fails/$$part.log; exit 1; }; \
	done
	! python3 flow/views_mode.py --views build/views_mode_fails --corners tt_025C_1v80 | tee build/views_mode_fails/check.txt
	for port in test_mode scan_en; do \
	  grep -q "^VIEWS MODE FAIL: congaree_trg_tt_025C_1v80.lib: input $$port has [0-9]* timing arcs" build/views_mode_fails/check.txt && \
	  grep -q "^VIEWS MODE FAIL: congaree_trg_func_tt_025C_1v80.sdc: $$port is not held at 0" build/views_mode_fails/check.txt \
	  || exit 1; \
	done

# the timing model's session must stop on constraints that have no set_driving_cell to leave out
.PHONY: views-model-fails
views-model-fails:
	rm -rf build/views_model_fails && mkdir -p build/views_model_fails
	sed '/^set_driving_cell/d' constraints/func.sdc > build/views_model_fails/func.sdc
	! VIEW_PART=model VIEW_CORNER=tt_025C_1v80 VIEW_MODE=func VIEW_SDC=build/views_model_fails/func.sdc \
	  VIEW_DIR=build/views_model_fails VIEW_ODB=/nonexistent.odb PLATFORM_DIR=$(FLOW_BUILD)/platform/sky130hd \
	  openroad -exit -no_splash -threads 1 flow/write_views.tcl > build/views_model_fails/write.log 2>&1
	grep -q "no set_driving_cell in build/views_model_fails/func.sdc" build/views_model_fails/write.log

# the read-back must reject a copy of the views with the ss parasitics cut in half and the ff
# timing model left out, and pass the twelve others
views-fails:
	python3 tests/cases/views_damaged.py --views $(VIEW_DIR) --out $(VIEW_DIR)/damaged
	! $(VIEW_READ) --views $(VIEW_DIR)/damaged --logs $(VIEW_DIR)/damaged/read | tee $(VIEW_DIR)/damaged/read.txt
	grep -qx "VIEW FAIL congaree_trg_ff_n40C_1v95.lib missing" $(VIEW_DIR)/damaged/read.txt
	grep -q "^VIEW FAIL congaree_trg_ss_100C_1v60.spef " $(VIEW_DIR)/damaged/read.txt
	test $$(grep -c "^VIEW PASS " $(VIEW_DIR)/damaged/read.txt) -eq 12

# SRAM clock lead over the flip-flops capturing the read data, one corner a session
SRAM_CLOCK_ODB ?= $(SIGNOFF_RESULTS)/6_final.odb
check-sram-clock:
	status=0; for corner in slow fast; do \
	  SIGNOFF_MODE=func SRAM_CLOCK_ODB=$(abspath $(SRAM_CLOCK_ODB)) SRAM_CLOCK_CORNER=$$corner \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sram_clock_check.tcl RUN_LOG_NAME_STEM=sram_clock_$$corner \
	    || status=1; \
	done; exit $$status

# the check must reject a tree in which LR table 0 is clocked from the port, ahead of its flip-flops
check-sram-clock-fails:
	SOURCE_ODB=$(FLOW_RESULTS)/4_cts.odb BAD_ODB=$(FLOW_BUILD)/check/sram_clock_early.odb \
	  openroad -exit -no_splash -no_init tests/cases/sram_clock_early_macro.tcl
	! $(MAKE) --no-print-directory check-sram-clock SRAM_CLOCK_ODB=$(FLOW_BUILD)/check/sram_clock_early.odb \
	  > $(FLOW_BUILD)/check/sram_clock_early.log 2>&1
	grep -E "^FAIL u_lr_table0/u_macro (slow|fast): worst lead" $(FLOW_BUILD)/check/sram_clock_early.log

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	openroad -python -exit -no_splash flow/check_floorplan.py \
	  --odb $(PLACED_ODB) --synth $(FLOW_RESULTS)/1_synth.odb \
	  --config flow/config.mk --platform $(FLOW_BUILD)/platform/sky130hd/config.mk

# the check must reject a placed design whose west pins are out of order, and platform settings
# that open met5 to signals
check-floorplan-fails:
	PLACED_ODB=$(PLACED_ODB) BAD_ODB=$(FLOW_BUILD)/check/swapped_pins.odb \
	  openroad -exit -no_splash -no_init tests/cases/floorplan_swapped_pins.tcl
	! openroad -python -exit -no_splash flow/check_floorplan.py \
	  --odb $(FLOW_BUILD)/check/swapped_pins.odb --synth $(FLOW_RESULTS)/1_synth.odb \
	  --config flow/config.mk --platform $(FLOW_BUILD)/platform/sky130hd/config.mk
	! openroad -python -exit -no_splash flow/check_floorplan.py \
	  --odb $(PLACED_ODB) --synth $(FLOW_RESULTS)/1_synth.odb \
	  --config flow/config.mk --platform tests/cases/platform_met5_signals.mk

# worst paths of the placed design: setup at ss, hold at ff
place-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl TIMING_STAGE=3_place

# the database signed off: the flow's own after the repair on the routed database (make eco)
SIGNOFF_RESULTS = $(ECO_RESULTS)
SIGNOFF_OUT = build/signoff/congaree_trg

# per-layer resistance and capacitance fitted to this block's extraction, and the global-route
# estimate of the 200 worst setup paths against their extracted delay, within 5%
RC_FIT_OUT := build/rc_fit

.PHONY: rc-fit rc-fit-fails stage-margins stage-margins-fails
rc-fit:
	python3 flow/rc_fit.py --routed $(FLOW_RESULTS)/5_route.odb --global-routed $(FLOW_RESULTS)/5_1_grt_repaired.odb \
	  --out $(RC_FIT_OUT)

# the comparison must fail with met2's capacitance halved in the fitted table
rc-fit-fails:
	! python3 flow/rc_fit.py --routed $(FLOW_RESULTS)/5_route.odb --global-routed $(FLOW_RESULTS)/5_1_grt_repaired.odb \
	  --table tests/cases/rc_table_met2_half_capacitance.tcl --out $(RC_FIT_OUT)/met2_half_capacitance

# setup WNS after placement, clock tree and global route against sign-off's, within 0.25 ns and
# never above it
stage-margins:
	python3 flow/stage_margins.py --results $(FLOW_RESULTS) --report $(SIGNOFF_OUT)/report.json \
	  --out build/stage_margins

# the check must fail against a sign-off WNS of -3 ns
stage-margins-fails:
	! python3 flow/stage_margins.py --results $(FLOW_RESULTS) --report tests/cases/stage_signoff_report.json \
	  --out build/stage_margins/bad_report

# feed points of sign-off's static IR drop analysis at the met5 strap ends, from the floorplan's
# grid (flow/power_sources.py); the sign-off configuration includes the file
.PHONY: power-sources
power-sources:
	openroad -python -exit -no_splash flow/power_sources.py --odb $(FLOW_RESULTS)/2_floorplan.odb \
	  --out signoff/congaree_trg_sources.toml

# small picture of the final layout for the README and the run records (flow/layout_picture.py)
.PHONY: picture
picture:
	$${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module} flow/layout_picture.py \
	  $(SIGNOFF_RESULTS)/6_final.gds runs/routed.png

# whole sign-off: the flow to GDS with the repair on the routed database, the sign-off command in
# both modes at ss, tt and ff, then the project's own checks on the same database, which all run
# even when one of them fails
.PHONY: signoff
signoff: eco
	status=0; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	for check in clock-levels clock-levels-fails views views-mode views-mode-fails views-model-fails integration-figures integration-figures-fails check-sram-clock check-floorplan scan-flush four-state four-state-fails four-state-netlist-fails check-driven-fails rc-fit rc-fit-fails stage-margins stage-margins-fails; do \
	  $(MAKE) --no-print-directory $$check SCAN_ODB=$(SIGNOFF_RESULTS)/6_final.odb PLACED_ODB=$(SIGNOFF_RESULTS)/6_final.odb CLOCK_LEVELS_ODB=$(SIGNOFF_RESULTS)/6_final.odb \
	    || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

# continuous integration: function checks, the flow through placement, the early sign-off on the
# placed database and the floorplan check

SIGNOFF_CONFIG := signoff/congaree_trg.toml
SIGNOFF_CORES ?= 8

.PHONY: ci ci-function ci-place ci-early ci-floorplan four-state four-state-fails four-state-netlist-fails

# The function checks and the RTL's four-state check run beside the flow; the checks on the placed
# design run side by side once placement is done. Output is kept together by target.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-jobs

.PHONY: ci-jobs ci-netlist ci-scan
ci-jobs: ci-function four-state-fails ci-early ci-floorplan ci-netlist ci-scan ci-eco-padding

ci-netlist: ci-place
	$(MAKE) --no-print-directory four-state four-state-netlist-fails

ci-scan: ci-place
	$(MAKE) --no-print-directory scan-flush scan-flush-fails

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

# The floorplan check runs on the legalized placement, because check_power_grid needs every cell on
# its row and a halo holds no cell only after legalization.
ci-place: flow-stamps
	$(ORFS) place

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-early

# the repair's legalization of antenna diodes on the placed database: a diode against a conb_1
# fails the padded placement check, and the legalization clears it (tests/cases/eco_diode_padding.tcl)
.PHONY: eco-diode-padding ci-eco-padding
eco-diode-padding:
	PLATFORM_DIR=$(FLOW_BUILD)/platform/sky130hd PLACED_ODB=$(PLACED_ODB) \
	  openroad -exit -no_splash -threads 1 tests/cases/eco_diode_padding.tcl | tee $(FLOW_BUILD)/eco_diode_padding.log
	grep -q "^EXPECTED: DPL-0033" $(FLOW_BUILD)/eco_diode_padding.log
	grep -q "^ECO DIODE PADDING PASS" $(FLOW_BUILD)/eco_diode_padding.log

ci-eco-padding: ci-place
	$(MAKE) --no-print-directory eco-diode-padding PLACED_ODB=$(FLOW_RESULTS)/3_place.odb

ci-floorplan: ci-place
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails PLACED_ODB=$(FLOW_RESULTS)/3_place.odb

# four-state reset check in Icarus: no output or control state unknown after reset, on the RTL and
# the synthesized netlist; the check must fail on both when the resets never act
four-state:
	tests/four_state/run.sh
	tests/four_state/run.sh $(FLOW_RESULTS)/1_2_yosys.v

four-state-fails:
	! tests/four_state/run.sh +skip_reset
	grep -E "^FOUR-STATE FAIL: [1-9][0-9]* of" build/four_state/rtl_skip_reset/reset.log

four-state-netlist-fails:
	! tests/four_state/run.sh $(FLOW_RESULTS)/1_2_yosys.v +skip_reset
	grep -E "^FOUR-STATE FAIL: [1-9][0-9]* of" build/four_state/1_2_yosys_skip_reset/reset.log

# scan shift in Icarus through every chain of the placed database, or of SCAN_ODB (4_cts.odb,
# 6_final.odb), and a copy with chains 2 and 5 crossed on which the flush must fail

SCAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_CHAIN_REPORT ?= $(FLOW_REPORTS)/scan_chains.txt

.PHONY: scan-flush scan-flush-fails

scan-flush:
	tests/scan/run.sh $(SCAN_ODB) $(SCAN_CHAIN_REPORT)

scan-flush-fails:
	SCAN_ODB=$(SCAN_ODB) BAD_ODB=build/scan/crossed_chains.odb \
	  openroad -exit -no_splash -no_init -threads 1 tests/cases/scan_crossed_chains.tcl
	! tests/scan/run.sh build/scan/crossed_chains.odb $(SCAN_CHAIN_REPORT)
	grep -q "^2 .*FAIL (scan_out\[2\] follows scan_in\[5\])" build/scan/crossed_chains/shift.log
	grep -q "^5 .*FAIL (scan_out\[5\] follows scan_in\[2\])" build/scan/crossed_chains/shift.log

# driver check: the routed database passes, and the same design with the output of one buffer
# disconnected must stop with FLW-0946

DRIVEN_ODB ?= $(FLOW_RESULTS)/5_route.odb

.PHONY: check-driven-fails

check-driven-fails:
	@mkdir -p build/check_driven
	! DRIVEN_ODB=$(DRIVEN_ODB) openroad -exit -no_splash -no_init -threads 4 tests/cases/driverless_buffer.tcl \
	  > build/check_driven/driverless_buffer.log 2>&1
	grep "^\[INFO FLW-0944\] every net with a load has a driver" build/check_driven/driverless_buffer.log
	grep "^\[ERROR FLW-0946\] 1 nets without a driver: " build/check_driven/driverless_buffer.log

# insertion delay and skew of each clock at ss, on placement parasitics after the tree or on the
# slow SPEF of a routed database (CLOCK_REPORT_SPEF)
CLOCK_REPORT_ODB ?= $(FLOW_RESULTS)/4_cts.odb
.PHONY: clock-report clock-power
clock-report:
	SIGNOFF_MODE=func CLOCK_REPORT_ODB=$(abspath $(CLOCK_REPORT_ODB)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report | grep "^clock_report\|ERROR"

# power at tt with the workload's activity from a sign-off run's power check, on placement
# parasitics or a SPEF (CLOCK_POWER_SPEF)
CLOCK_POWER_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
clock-power:
	SIGNOFF_MODE=func CLOCK_POWER_ODB=$(abspath $(CLOCK_POWER_ODB)) CLOCK_POWER_ACTIVITY=$(abspath $(CLOCK_POWER_ACTIVITY)) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_power.tcl RUN_LOG_NAME_STEM=clock_power CORNERS= \
	  | grep "^clock_power\|^Group\|^Sequential\|^Combinational\|^Clock\|^Macro\|^Total\|ERROR"

# the derivation of the clock tree's sizes from the placed netlist, the Liberty views and the
# workload's gating activity (flow/clock_budget.py), as quoted in the specification
.PHONY: clock-budget
clock-budget:
	python3 flow/clock_budget.py --odb $(FLOW_RESULTS)/3_place.odb --activity $(CLOCK_POWER_ACTIVITY) \
	  --out build/clock_budget/budget.txt

# picture of the clk tree over the floorplan: a line from each clock cell to each load, coloured
# by depth below the clk pin (flow/clock_picture.tcl writes the lines, flow/clock_picture.py draws)
CLOCK_PICTURE_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_PICTURE_PNG ?= build/clock_picture/clock_tree.png
.PHONY: clock-picture
clock-picture:
	@mkdir -p build/clock_picture
	CLOCK_PICTURE_ODB=$(CLOCK_PICTURE_ODB) CLOCK_PICTURE_OUT=build/clock_picture/lines.txt \
	  openroad -exit -no_splash -no_init -threads 1 flow/clock_picture.tcl
	$${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module} flow/clock_picture.py \
	  build/clock_picture/lines.txt $(CLOCK_PICTURE_PNG)

# equal cell levels from the clk pin to every sink of the designed tree (flow/clock_levels.tcl);
# the check must fail on a copy with one leaf a level deeper
CLOCK_LEVELS_ODB ?= $(FLOW_RESULTS)/4_cts.odb
.PHONY: clock-levels clock-levels-fails
clock-levels:
	openroad -exit -no_splash -no_init -threads 1 <(echo 'read_db $(CLOCK_LEVELS_ODB); source flow/clock_levels.tcl')

clock-levels-fails:
	@mkdir -p build/check
	SOURCE_ODB=$(CLOCK_LEVELS_ODB) BAD_ODB=build/check/clock_level_added.odb \
	  openroad -exit -no_splash -no_init -threads 1 tests/cases/clock_level_added.tcl
	! $(MAKE) --no-print-directory clock-levels CLOCK_LEVELS_ODB=build/check/clock_level_added.odb \
	  > build/check/clock_level_added.log 2>&1
	grep "FLW-0968" build/check/clock_level_added.log

# a fresh detailed route on the final database, in a session of its own, must end with 0
# violations and leave the wire of every signal and clock net as it was (flow/route_check.tcl)
ROUTE_CHECK_ODB ?= $(SIGNOFF_RESULTS)/6_final.odb
ROUTE_CHECK_DIR := build/route_check
ROUTE_CHECK_THREADS ?= 4
ROUTE_CHECK_MINUTES ?= 60
.PHONY: route-check
route-check:
	python3 flow/route_check.py --odb $(ROUTE_CHECK_ODB) --out $(ROUTE_CHECK_DIR) --minutes $(ROUTE_CHECK_MINUTES) -- \
	  env ROUTE_CHECK_ODB=$(abspath $(ROUTE_CHECK_ODB)) ROUTE_CHECK_DIR=$(abspath $(ROUTE_CHECK_DIR)) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl RUN_LOG_NAME_STEM=route_check \
	  LOG_DIR=$(abspath $(ROUTE_CHECK_DIR)) NUM_CORES=$(ROUTE_CHECK_THREADS)
