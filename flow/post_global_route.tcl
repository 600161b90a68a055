# antennas
# The margin leaves room for the detailed router's longer wires, so that the repair after
# detailed routing, which costs another detailed route each round, rarely has work left. Repair
# after the diodes is left to the repair on the routed database (flow/eco.tcl): here, the first
# resizer command after repair_antennas stops with EST-0104 (inconsistent parasitics state).
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
