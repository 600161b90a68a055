source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CLOCK_POWER_SPEF)]} {
  read_spef $::env(CLOCK_POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# workload activity as sign-off's power check recorded it; pins of cells that the recorded run
# did not have (a new tree) take the activity that timing propagates
namespace eval ::so {}
source $::env(CLOCK_POWER_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
if {!$annotated} {
  utl::error FLW 969 "no pin of the design is in $::env(CLOCK_POWER_ACTIVITY)"
}
puts "clock_power: $annotated pins annotated from the workload"
report_power
