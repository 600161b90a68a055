set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc tree_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

# nets below the root that only tree buffers reach, with no clock gate on the way
proc register_tree {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_buffer $inst] && ![string match sram_clock_buffer_* [$inst getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend found $output
        }
      }
    }
  }
  return $found
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# latest rising clock arrival at the flip-flops that capture a port's read data
proc capture_arrival {iterm} {
  set port [string index [[$iterm getMTerm] getName] end]
  set outputs [get_pins "[[$iterm getInst] getName]/dout$port*"]
  set latest ""
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [$endpoint instance]] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set arrival [rise_arrival $pin]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# register clock pins below a net, through tree buffers only
proc register_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$iterm isClocked] && ![string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [rise_arrival [sta_pin $iterm]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# clock gates
# The tree builder balances the gated branches against the free ones only coarsely, and left the
# flip-flops of some gates up to 1 ns ahead of the free ones, whose read paths from the SRAMs then
# lost that time. A gate whose flip-flops lead the median free flip-flop by more than 0.25 ns is
# fed from a later net of the register tree within 300 um, the one that brings its branch closest
# to that median.
set free_arrivals {}
foreach iterm [register_sinks [$block findNet clk]] {
  set arrival [rise_arrival [sta_pin $iterm]]
  if {$arrival ne ""} {
    lappend free_arrivals $arrival
  }
}
set free_arrivals [lsort -real $free_arrivals]
set median [lindex $free_arrivals [expr {[llength $free_arrivals] / 2}]]
set clock_nets [register_tree [$block findNet clk]]
foreach gate [$block getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]]} {
    continue
  }
  set input [$gate findITerm CLK]
  set feed [$input getNet]
  if {[lsearch -exact $clock_nets $feed] < 0} {
    continue
  }
  set branch [mean_arrival [register_sinks [[$gate findITerm GCLK] getNet]]]
  if {$branch eq "" || $median - $branch < 0.25} {
    continue
  }
  set depth [expr {$branch - [rise_arrival [sta_pin $input]]}]
  lassign [$gate getLocation] x y
  set best ""
  foreach net $clock_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > 300 * $micron} {
      continue
    }
    set arrival [rise_arrival [sta_pin [$net getFirstOutput]]]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival + $depth - $median)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net]
    }
  }
  if {$best eq "" || [lindex $best 1] eq $feed} {
    continue
  }
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  utl::info FLW 937 [format "%s fed from %s: branch at %.3f ns, was %.3f ns, free median %.3f ns" \
    [$gate getName] [[lindex $best 1] getName] \
    [mean_arrival [register_sinks [[$gate findITerm GCLK] getNet]]] $branch $median]
}

# SRAM clock pins
# Each pin, taken off the net in flow/pre_cts.tcl, gets a clock buffer of its own beside it. The
# buffer is fed from the nearest register tree net that puts the pin within 0.1 ns of a 0.2 ns
# lead over the latest flip-flop capturing its read data, or else from the closest to that within
# 1 mm. The lead gives the half-cycle read paths a little time and stays well inside the 0.5 ns
# that the kit's SRAM model allows before the read data goes undefined. The buffer's own delay is
# measured first, fed from the nearest net, and again after each choice.
set target_lead 0.2
set reach [expr {1000 * $micron}]
set tolerance 0.1
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set latest [capture_arrival $iterm]
  if {$latest eq ""} {
    utl::error FLW 931 "no clocked flip-flop captures the read data of $name"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearby {}
  foreach net [register_tree [$block findNet $root_name]] {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    lappend nearby [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  if {![llength $nearby]} {
    utl::error FLW 932 "no register tree net below $root_name for $name"
  }
  set nearby [lsort -integer -index 0 $nearby]

  set buffer_name sram_clock_buffer_[llength $buffers]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set input [$buffer findITerm A]
  $input connect [lindex $nearby 0 1]
  lappend buffers [list $iterm $name $latest $nearby $input]
}
global_connect
estimate_parasitics -placement

# Three rounds, since the wire to a farther net changes the delay that the choice was made with.
for {set round 0} {$round < 3} {incr round} {
  foreach entry $buffers {
    lassign $entry iterm name latest nearby input
    set source [[$input getNet] getFirstOutput]
    set delay [expr {[rise_arrival [sta_pin $iterm]] - [rise_arrival [sta_pin $source]]}]
    set best ""
    foreach item $nearby {
      lassign $item distance net
      if {$distance > $reach} {
        break
      }
      set arrival [rise_arrival [sta_pin [$net getFirstOutput]]]
      if {$arrival eq ""} {
        continue
      }
      set miss [expr {abs($latest - $arrival - $delay - $target_lead)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
      if {$miss < $tolerance} {
        break
      }
    }
    if {[lindex $best 1] ne [$input getNet]} {
      $input disconnect
      $input connect [lindex $best 1]
    }
  }
  estimate_parasitics -placement
}

foreach entry $buffers {
  lassign $entry iterm name latest nearby input
  utl::info FLW 933 [format "%s fed from %s, %.3f ns ahead of its latest capture flip-flop" $name \
    [[$input getNet] getName] [expr {$latest - [rise_arrival [sta_pin $iterm]]}]]
}

source $::env(FLOW_DIR)/clock_edits.tcl

# port budgets follow the built tree, so the constraints are read again once it stands and the
# design is repaired against them
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set ::env(SETUP_SLACK_MARGIN) $::env(STAGE_MARGIN_CTS)
repair_timing_helper
detailed_placement
