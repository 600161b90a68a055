source $::env(FLOW_DIR)/clock_levels.tcl

# port budgets follow the built tree, so the constraints are read again once it stands and the
# design is repaired against them
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_min_period
set ::env(SETUP_SLACK_MARGIN) $::env(STAGE_MARGIN_CTS)
repair_timing_helper
detailed_placement
estimate_parasitics -placement
