# Repair on global-route parasitics after the edits: slew and capacitance first, then setup. The
# limits get a margin of 5% here, against the flow's 20% for capacitance, so that the repair stays
# close to what sign-off judges over. Hold is repaired only below zero: sign-off met it at every
# corner, and margin buffers at the crowded input pins crowded the router there.
repair_design -cap_margin 5 -slew_margin 5 -verbose
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing -hold -hold_margin 0.0 -verbose
