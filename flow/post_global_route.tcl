# antennas
# The margin leaves room for the detailed router's longer wires, so that the repair after
# detailed routing, which costs another detailed route each round, rarely has work left. The
# repair of the nets that the diodes load follows in a session of its own, at the start of
# detailed routing (flow/pre_detail_route.tcl).
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
