# SRAM clock leads on the global routes
# The clock-tree stage chooses each SRAM clock feed on placement wires (flow/post_cts.tcl). On the
# routed database of run trial4 the far feeds (600 to 900 um) led their capture flip-flops by 0.2 to
# 0.3 ns more than at that choice, and two ports ended over the 0.5 ns limit at ss (0.577 and
# 0.544 ns). Here the leads are measured again on the global routes, and a port that leads by more
# than the target gets a clock buffer between its feed and its own SRAM clock buffer, one a round,
# for up to three rounds. Each buffer delays that SRAM port's clock alone; the read paths of the
# port lose what its lead loses, and the timing repair that follows sees them.
# A stage is added only while the port's read paths keep trim_keep of setup slack after it,
# because every stage takes its delay from them: in run r13a, weight RAM 1 port 0 got three stages
# against a fitter flip-flop 0.705 ns later and then arrived after the register file's read
# flip-flops, whose half-cycle path missed setup by 0.058 ns. A rule on the earliest capture
# flip-flop alone (commit 81d92a1) left weight RAM 1 port 0 and weight RAM 0 port 1 untrimmed at
# 0.628 and 0.535 ns on the global routes of run r14a, whose capture flip-flops spread over 0.73
# and 0.45 ns.
# Sourced from flow/pre_detail_route.tcl with global-route parasitics estimated.

set trim_target 0.15
set trim_stage 0.2
set trim_keep 0.15
set trim_rounds 3
set micron [[ord::get_db_block] getDbUnitsPerMicron]

# the same measures as flow/post_cts.tcl, which runs in another session
proc trim_sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc trim_rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# latest rising clock arrival at the flip-flops that capture a port's read data, or the earliest
proc trim_capture_arrival {iterm {which latest}} {
  set port [string index [[$iterm getMTerm] getName] end]
  set latest ""
  foreach endpoint [get_fanout -from [get_pins "[[$iterm getInst] getName]/dout$port*"] -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [$endpoint instance]] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set arrival [trim_rise_arrival $pin]
      if {$arrival eq ""} {
        continue
      }
      if {$latest eq "" || ($which eq "latest" ? $arrival > $latest : $arrival < $latest)} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# each SRAM clock buffer with the macro clock pin it drives
proc trim_ports {} {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    set pin ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      utl::error FLW 962 "[$inst getName] drives no SRAM clock pin"
    }
    lappend ports [list $inst $pin]
  }
  if {![llength $ports]} {
    utl::error FLW 963 "no SRAM clock buffer in the design"
  }
  return $ports
}

# worst setup slack at ss through the read-data pins of a port
proc trim_read_slack {iterm} {
  set port [string index [[$iterm getMTerm] getName] end]
  set worst ""
  foreach pin [get_pins "[[$iterm getInst] getName]/dout$port*"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 970 "no setup slack on the read-data pins of [[$iterm getInst] getName] port $port"
  }
  return $worst
}

proc trim_lead {pin} {
  set capture [trim_capture_arrival $pin]
  set clock [trim_rise_arrival [trim_sta_pin $pin]]
  if {$capture eq "" || $clock eq ""} {
    utl::error FLW 964 "no clock arrival to measure the lead of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [expr {$capture - $clock}]
}

# the resizer's buffer insertion legalizes through the detailed placer, which needs its rows
# set up in this session first (a floating-point exception otherwise)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set trim_added 0
report_worst_slack -max
for {set round 0} {$round <= $trim_rounds} {incr round} {
  set over {}
  foreach port [trim_ports] {
    lassign $port buffer pin
    set lead [trim_lead $pin]
    set earliest_lead [expr {[trim_capture_arrival $pin earliest] - [trim_rise_arrival [trim_sta_pin $pin]]}]
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set read_slack [trim_read_slack $pin]
    utl::info FLW 961 [format "%s: lead %.3f ns on the global routes (%.3f ns on the earliest capture flip-flop), read slack %.3f ns, round %d" \
      $name $lead $earliest_lead $read_slack $round]
    if {$lead > $trim_target && $read_slack - $trim_stage > $trim_keep} {
      lappend over $buffer
    }
  }
  if {![llength $over] || $round == $trim_rounds} {
    break
  }
  foreach buffer $over {
    lassign [$buffer getLocation] x y
    set name sram_clock_delay_$trim_added
    incr trim_added
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [trim_sta_pin [$buffer findITerm A]] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name $name -net_name ${name}_net
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
if {[llength $over]} {
  utl::warn FLW 965 "[llength $over] SRAM clock ports still lead by more than $trim_target ns after $trim_rounds rounds"
}
utl::info FLW 966 "$trim_added SRAM clock delay buffers added"
