foreach library $::env(STAGE_LIBERTY) {
  read_liberty $library
}
read_db $::env(STAGE_ODB)

# clocks are ideal until the tree is built
set propagated [expr {$::env(STAGE_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
source $::env(STAGE_RC)

if {$::env(STAGE_PARASITICS) eq "global_routing"} {
  if {![grt::have_routes]} {
    puts "stage_margins: $::env(STAGE_ODB) holds no global routes"
    exit 1
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_checks -path_delay max -digits 3
puts [format "stage_margins: setup WNS %.4f ns" [worst_slack -max]]
