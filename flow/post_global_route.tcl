# antennas
# Layer jumps go first, since a diode string on a timed net loads it, and diodes take what jumps
# leave. The margin leaves room for the detailed router's longer wires, so that the repair after
# detailed routing, which costs another detailed route each round, rarely has work left.
repair_antennas -jumper_only -iterations 3 -ratio_margin 30
repair_antennas -iterations 5 -ratio_margin 30

# repair after antennas
# Diodes and jumps left drive-1 gates on long wires 0.135 ns short of setup at sign-off (run
# base), so slew, capacitance and setup are repaired again on the final global routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -setup_margin $::env(STAGE_MARGIN_GRT) -skip_buffer_removal
detailed_placement
source $::env(FLOW_DIR)/tie_padding.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
