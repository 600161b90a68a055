export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(PROJECT_DIR)/build/flow
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# design
export DESIGN_NAME = congaree_trg
export DESIGN_NICKNAME = congaree_trg
export PLATFORM = sky130hd
export PLATFORM_DIR = $(BUILD_DIR)/platform/sky130hd
export WORK_HOME = $(BUILD_DIR)
export NUM_CORES ?= 8

# RTL files in design.json's order
export FLOW_VARIANT = base
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))

# a copy that the top-level Makefile renews only when its content changes, since synthesis
# depends on the constraints' date
export SDC_FILE = $(BUILD_DIR)/constraints/func.sdc
export FUNC_SDC = $(SDC_FILE)

# SRAM macros: run-time copies of the kit's views
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/sram/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/sram/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(KIT_SRAM)/gds/$(macro).gds)

# the macros have a typical view only, which stands in at both repair corners
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12578

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export STARTING_UTILIZATION = 0.46
export DIE_ASPECT_RATIO = 1.3
export FROZEN_DIE_HEIGHT = 1799.6
export CORE_MARGIN = 10
# the per-layer resistance and capacitance fitted to this block's extraction (flow/rc_fit.py), in
# place of the platform's table, from the floorplan on
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_table.tcl

# place
# the cells fill under a fifth of the core outside the macros; a low target keeps their clusters
# routable on met1 to met4 (routability-driven placement inflated cells without lowering overflow)
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# the pins are placed with the floorplan, so the flow skips the placement without pins and the
# chains are stitched after the timing-driven global placement instead
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# detailed placement
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl

# Five SRAM read-data pins ended 0.04 to 0.05 pF after global routing, against their 0.0276 pF
# limit, so every capacitance repair from the resizer on over-fixes by a fifth.
export CAP_MARGIN = 20

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# the tree from the pin to the leaves is placed by flow/clock_tree.tcl (sizes derived in the
# specification, section on clocking); the tree builder then builds reg_clk's tree alone
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_TAP_COLUMNS = 4
export CLOCK_TAP_ROWS = 2
export CLOCK_GROUP_SIZE = 96
export CLOCK_GROUP_SPAN_UM = 300
export CLOCK_GROUP_MINIMUM = 8
export CLOCK_LEAF_SIZE = 24
export CLOCK_LEAF_SPAN_UM = 120
export CLOCK_LEAF_CELLS = 32 clkbuf_4 57 clkbuf_8 999 clkbuf_16
export CLOCK_MATCH_CELLS = 99 clkbuf_4
export CLOCK_GATE_CELLS = 99 sdlclkp_4
export CLOCK_SRAM_CELL = clkbuf_2
export CLOCK_TREE_CELL = clkbuf_16
export CLOCK_SPLIT_LEVEL = 1
export CLOCK_NODE_CELLS = 32 clkbuf_4 57 clkbuf_8 999 clkbuf_16
export CLOCK_TREE_BRANCHING = 4
export CLOCK_TAP_FANOUT = 8
export CLOCK_TRUNK_STAGE_UM = 1300
export CLOCK_CLUSTER_DIAMETER = 80
# buffers beside the SRAM read-data pins as well as their inputs (flow/sram_pin_buffers.tcl)
export SRAM_OUTPUT_BUFFERS ?= 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Runs r15a and r15b read +0.560 and +0.495 ns after the tree's repair against sign-off's +0.157
# and +0.195 ns, so any margin from 0.403 to 0.550 ns keeps both within 0.25 ns and not optimistic.
export STAGE_MARGIN_CTS = 0.45

# Timing repair after the tree and after global routing keeps the buffers that repair has
# inserted. Repair after global routing fixed 28 capacitance misses and then took buffers out
# again for setup, which is how those SRAM pins came back over their limit.
export SKIP_BUFFER_REMOVAL = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
export STAGE_MARGIN_GRT = 0.30

# finish
export USE_FILL = 1

# stage margin check
# Setup margins by stage, in ns: each stage's estimate less its margin must stay at or below
# sign-off's WNS and within 0.25 ns of it (make stage-margins). In run trial3, placement read
# +0.278 ns, the tree +0.576 ns (after repair to a 0.45 ns margin) and global routing -0.062 ns,
# against a sign-off of +0.057 ns: the tree's placement wires miss the detours of the routed
# read-data nets along the macro edges. Placement has no timing repair of its own; its margin of
# 0.30 ns holds for a sign-off between 0 and +0.228 ns. The tree's estimate stood 0.31 ns (trial2)
# and 0.52 ns (trial3) above sign-off, so it repairs to a margin of 0.60 ns. Global routing, whose
# estimate was below sign-off in trial3, took none in run trial4, where its estimate after the
# repair that follows antenna repair read +0.049 ns against a sign-off of +0.020 ns: 0.029 ns
# optimistic. At a margin of 0.08 ns (run trial5) it read +0.105 ns against a sign-off of
# -0.004 ns, 0.109 ns optimistic, and the one path that sign-off failed (weight RAM 1 into the
# register file) had stood above the margin there. At 0.15 ns (runs trial6 and trial7) sign-off
# read +0.005 and +0.007 ns while the global routes read +0.234 and +0.165 ns, so the path that
# sign-off finds worst stood 0.16 to 0.23 ns above its routed slack at global route, beyond the
# margin, and the repair never worked on it. Global routing now takes 0.30 ns, above that gap.
# The tree and global routing repair to their margin.
# Placement's margin is read only by make stage-margins, so it stands outside every stage's stamp.
# Placement read +0.205 ns in runs r15a and r15b against sign-off's +0.157 and +0.195 ns, and 0.30
# ns then stood 0.252 and 0.290 ns below sign-off; 0.048 to 0.260 ns holds both.
export STAGE_MARGIN_PLACE = 0.15

# stage stamps
# stages also depend on their own scripts and settings, by content (the top-level Makefile's flow-stamps)
STAGE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
STAGE_STAMPS := $(BUILD_DIR)/stamps
$(STAGE_RESULTS)/2_1_floorplan.odb: $(wildcard $(STAGE_STAMPS)/floorplan.sum)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(wildcard $(STAGE_STAMPS)/macro_place.sum)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(wildcard $(STAGE_STAMPS)/place.sum)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(wildcard $(STAGE_STAMPS)/detail_place.sum)
$(STAGE_RESULTS)/4_1_cts.odb: $(wildcard $(STAGE_STAMPS)/cts.sum)
$(STAGE_RESULTS)/5_1_grt.odb: $(wildcard $(STAGE_STAMPS)/grt.sum)
$(STAGE_RESULTS)/6_1_fill.odb: $(wildcard $(STAGE_STAMPS)/finish.sum)
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(wildcard $(STAGE_STAMPS)/synth.sum)
