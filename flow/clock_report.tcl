source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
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

# clock cells by master, and the wire of the clock nets on the placement or global routes
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clkbuf|clkinv|sdlclkp|dlclkp)_} $master]} {
    dict incr masters $master
  }
}
foreach master [lsort [dict keys $masters]] {
  puts [format "clock_report cells %s %d" $master [dict get $masters $master]]
}
set length 0.0
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  set length [expr {$length + double([$box dx] + [$box dy]) / $micron}]
}
puts [format "clock_report clock nets: half-perimeter wire %.0f um" $length]

# mean insertion of the flip-flops below each tap of the designed tree
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} {
    continue
  }
  set sum 0.0
  set count 0
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {__(clkbuf|sdlclkp)_} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$iterm isClocked]} {
        set arrival [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  if {$count} {
    lappend taps [list [$inst getName] $count [expr {$sum / $count}]]
  }
}
if {[llength $taps]} {
  set taps [lsort -real -index 2 $taps]
  puts [format "clock_report taps: %d, mean insertion by tap %.3f (%s, %d flip-flops) to %.3f ns (%s, %d flip-flops)" \
    [llength $taps] [lindex $taps 0 2] [lindex $taps 0 0] [lindex $taps 0 1] \
    [lindex $taps end 2] [lindex $taps end 0] [lindex $taps end 1]]
}
