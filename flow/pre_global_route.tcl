# the flow's repair after global routing works to the stage's setup margin
set ::env(SETUP_SLACK_MARGIN) $::env(STAGE_MARGIN_GRT)

# Its design repair overfixes slew and capacitance by a fifth, so that the antenna diodes and the
# detailed router's longer wires that come after it stay within the limits: without a slew margin,
# 80 pins on nets with diode strings ended up to 9 ps over 1.5 ns at ss (run trial3).
set ::env(SLEW_MARGIN) 20

source $::env(FLOW_DIR)/tie_padding.tcl

# layer adjustments
# The placer reads the adjustments of the floorplan settings too and inflates cells by them, so the
# routing derates are set here, where only the router sees them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
