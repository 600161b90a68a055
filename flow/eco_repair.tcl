# Repair on global-route parasitics after the edits: slew and capacitance first, then setup, then
# hold. On the ECO's first full reroute (attempt 7), repair with margins of 5% for slew and
# capacitance, none for setup and none for hold left, once extracted: slew over on 33 pins at ss
# (SRAM address inputs, and antenna diodes that the rounds after detailed routing added), 3 SRAM
# outputs over their capacitance, setup 0.12 ns worse than the global route had estimated on the
# worst path (a nand3_4 left on a 163 fF wire in the register file's read mux) and hold 0.034 ns
# short at ff. The margins below cover those differences: 20% for slew and capacitance, as the
# flow's own capacitance margin, 0.15 ns for setup and 0.05 ns for hold.
repair_design -cap_margin 20 -slew_margin 20 -verbose
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing_helper -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05 -verbose
