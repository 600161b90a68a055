set corner $::env(SRAM_CLOCK_CORNER)
set limit 0.5

# one corner's views, the database and the functional constraints of the built tree
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SRAM_CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires on a routed database, placement estimates before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The routed database is extracted with the kit's rules for the corner, as sign-off does, and the
# parasitics are read back from SPEF: annotated straight from the extractor, the clock arrivals at
# the slow corner came out at half of sign-off's.
if {$routed} {
  set rules [expr {$corner eq "slow" ? "max" : "min"}]
  set spef [file join $::env(RESULTS_DIR) sram_clock_$corner.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc clock_pin_of {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Leads are taken between late rising arrivals at both pins. The limit already leaves room for
# the variation between the two branches, so no derate is added on one side only.
set failed 0
set macros 0
foreach instance [get_cells -hierarchical *] {
  if {![string match sky130_sram_* [get_property $instance ref_name]]} {
    continue
  }
  incr macros
  set name [get_full_name $instance]
  set worst ""
  set problems {}
  foreach port {0 1} {
    set clock_pin [get_pins $name/clk$port]
    set clock_arrival [rise_arrival $clock_pin]
    if {$clock_arrival eq ""} {
      lappend problems "clk$port has no clock arrival"
      continue
    }
    set endpoints [get_fanout -from [get_pins $name/dout$port*] -endpoints_only -flat]
    if {![llength $endpoints]} {
      lappend problems "dout$port reaches no flip-flop"
      continue
    }
    foreach endpoint $endpoints {
      # antenna diodes on a routed read-data net are loads, not capture points
      if {[string match *__diode_* [get_property [$endpoint instance] ref_name]]} {
        continue
      }
      set capture [clock_pin_of [$endpoint instance]]
      if {$capture eq ""} {
        lappend problems "[get_full_name $endpoint] is not a flip-flop input"
        continue
      }
      set capture_arrival [rise_arrival $capture]
      if {$capture_arrival eq ""} {
        lappend problems "[get_full_name $capture] has no clock arrival"
        continue
      }
      set lead [expr {$capture_arrival - $clock_arrival}]
      if {$worst eq "" || $lead > [lindex $worst 0]} {
        set worst [list $lead clk$port $clock_arrival [get_full_name $capture] $capture_arrival]
      }
    }
  }

  if {[llength $problems] || $worst eq ""} {
    set failed 1
    puts [format "FAIL %s %s: can't measure: %s" $name $corner [join [lrange $problems 0 4] "; "]]
    continue
  }
  lassign $worst lead port clock_arrival capture capture_arrival
  set status [expr {$lead > $limit ? "FAIL" : "PASS"}]
  if {$status eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s %s: worst lead %.3f ns (%s at %.3f ns, %s at %.3f ns)" \
    $status $name $corner $lead $port $clock_arrival $capture $capture_arrival]
}

if {!$macros} {
  puts "FAIL $corner: no SRAM instance found in $::env(SRAM_CLOCK_ODB)"
  exit 1
}
puts [format "SRAM clock lead at %s, limit %.1f ns: %s" $corner $limit [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
