# the flow's repair after global routing works to the stage's setup margin
set ::env(SETUP_SLACK_MARGIN) $::env(STAGE_MARGIN_GRT)

source $::env(FLOW_DIR)/tie_padding.tcl

# layer adjustments
# The placer reads the adjustments of the floorplan settings too and inflates cells by them, so the
# routing derates are set here, where only the router sees them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
