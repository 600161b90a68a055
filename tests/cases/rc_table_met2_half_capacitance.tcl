# the fitted table with the capacitance of met2 halved, on which the comparison of the worst
# paths must fail
source $fitted_table
set scene [sta::cmd_scene]

# est:: gives ohm/m and F/m
set met2 [[ord::get_db_tech] findLayer met2]
set resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $met2 $scene] * 1e-6}]]
set capacitance [sta::capacitance_sta_ui [expr {[est::layer_capacitance $met2 $scene] * 1e-6}]]
set_layer_rc -layer met2 -resistance $resistance -capacitance [expr {$capacitance / 2}]
puts "met2: resistance $resistance, capacitance [expr {$capacitance / 2}] (halved)"
