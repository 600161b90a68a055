# release 1.2: the saturation flag in track word bit 43, as an ECO on the release 1.1 database
# (make eco). rtl/, tb/ and model/ stay as released; eco/*.patch makes the new function in a copy,
# in which files that come out unchanged keep their dates.
ECO_SOURCE_DIR := build/eco/source
ECO_FLAG_VARIANT := eco_flag
ECO_FLAG_RESULTS := $(FLOW_BUILD)/results/sky130hd/congaree_trg/$(ECO_FLAG_VARIANT)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: eco-source eco-synth

eco-source:
	rm -rf $(ECO_SOURCE_DIR).new && mkdir -p $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR)
	cp -r rtl tb model $(ECO_SOURCE_DIR).new/
	for patch in eco/*.patch; do patch -s -p1 -d $(ECO_SOURCE_DIR).new < $$patch || exit 1; done
	rsync -rc --delete $(ECO_SOURCE_DIR).new/ $(ECO_SOURCE_DIR)/
	rm -rf $(ECO_SOURCE_DIR).new

# the patched RTL through the flow's own synthesis, as a variant of its own
eco-synth: eco-source flow-stamps
	$(ORFS) FLOW_VARIANT=$(ECO_FLAG_VARIANT) VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SOURCE_DIR)/,$(RTL_FILES))" synth

# the ECO on the routed database (flow/eco_flag.tcl): the new registers' cones from the patched
# synthesis (flow/eco_cone.py), placed beside their loads and routed alone (flow/eco_route.*), then
# fill, reports and GDS; skipped when neither the scripts, the cones nor the base changed
ECO_FLAG_INPUTS := flow/eco_flag.tcl flow/eco_route.tcl flow/eco_route.py flow/eco_record.py flow/check_driven.tcl \
	flow/tie_padding.tcl constraints/func.sdc
.PHONY: eco-flag
eco-flag: eco eco-synth
	python3 flow/eco_cone.py --released $(FLOW_RESULTS)/1_2_yosys.v --patched $(ECO_FLAG_RESULTS)/1_2_yosys.v \
	  --liberty $(FLOW_BUILD)/platform/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib --out $(ECO_FLAG_RESULTS)/cone.json
	@sha256sum $(ECO_FLAG_INPUTS) $(ECO_FLAG_RESULTS)/cone.json $(ECO_RESULTS)/5_route.odb > $(FLOW_STAMPS)/eco_flag.new
	@if cmp -s $(FLOW_STAMPS)/eco_flag.new $(FLOW_STAMPS)/eco_flag.sum && [ -f $(ECO_FLAG_RESULTS)/6_final.gds ]; then \
	  echo "eco-flag: scripts, cones and base unchanged, $(ECO_FLAG_RESULTS) kept"; \
	else \
	  rm -f $(FLOW_STAMPS)/eco_flag.sum $(ECO_FLAG_RESULTS)/6_final.gds && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_flag.tcl RUN_LOG_NAME_STEM=5_eco_flag \
	    ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/5_route.odb ECO_CONE=$(CURDIR)/$(ECO_FLAG_RESULTS)/cone.json \
	    ECO_SCAN_CHAINS=$(CURDIR)/$(FLOW_REPORTS)/scan_chains.txt FLOW_VARIANT=$(ECO_FLAG_VARIANT) && \
	  $(ORFS) FLOW_VARIANT=$(ECO_FLAG_VARIANT) do-finish do-gds && \
	  openroad -python -exit -no_splash flow/eco_record.py --released $(ECO_RESULTS)/6_final.odb \
	    --eco $(ECO_FLAG_RESULTS)/6_final.odb --out $(SIGNOFF_REPORTS)/eco_record.txt && \
	  mv $(FLOW_STAMPS)/eco_flag.new $(FLOW_STAMPS)/eco_flag.sum; \
	fi
