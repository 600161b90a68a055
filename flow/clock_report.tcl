source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef -corner slow $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# insertion delay and skew at the flip-flops and SRAM clock pins of each clock, rising edge at ss
foreach clock {clk reg_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 955 "no clock arrival on $clock"
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set count [llength $arrivals]
  puts [format "clock_report %s: %d pins, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns, 1st to 99th percentile %.3f ns" \
    $clock $count [lindex $arrivals 0] [expr {$sum / $count}] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [expr {[lindex $arrivals [expr {$count * 99 / 100}]] - [lindex $arrivals [expr {$count / 100}]]}]]
}
