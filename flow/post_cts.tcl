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
# Each pin, taken off the net in flow/pre_cts.tcl, gets a clock buffer of its own beside it, fed
# at first from the nearest register tree net. Its feed is chosen once the clock edits of
# flow/clock_edits.tcl stand (below), since those move the arrivals at the capture flip-flops.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
  lappend buffers [list $iterm $name $root_name $input [lindex $nearby 0 1]]
}
global_connect
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_edits.tcl

# SRAM clock feeds
# Each buffer is fed from the register tree net that puts its pin closest to a 0.2 ns lead over
# the latest flip-flop capturing its read data. The lead gives the half-cycle read paths a little
# time and stays well inside the 0.5 ns that the kit's SRAM model allows before the read data goes
# undefined. The choice is made after the clock edits: in run trial2, made before them, LR table 1
# port 0 led by 0.316 ns at the choice and by 0.616 ns on the database after the tree. A feed
# whose driver stands over 300 um away is taken through a twin of that driver beside it, so that
# the long wire does not slow the edges of the driver's own flip-flops (0.26 ns at tt against
# 0.15 ns, run base). The twin's light load makes it faster than its driver, and a long wire slower,
# so a lead predicted from the delay on the present feed missed by up to 0.6 ns: the four nets
# within 1 mm with the best predicted lead, and the present feed, are each tried and timed, and the
# best lead measured wins, the nearer net where two are within 0.03 ns of each other.
set target_lead 0.2
set reach [expr {1000 * $micron}]
set twin_reach [expr {300 * $micron}]
set ::sram_feeds 0

# the net that drives a buffer's input, or the twin's source where it is fed through a twin
proc sram_feed_source {input} {
  set net [$input getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match sram_clock_feed_* [$driver getName]]} {
    return $net
  }
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $driver && [$iterm isInputSignal] && [$inst getMaster] eq [$driver getMaster]
        && [$inst getLocation] eq [$driver getLocation]} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  utl::error FLW 949 "no source beside [$driver getName]"
}

# feeds a buffer's input from a net, through a twin of the net's driver when that stands far away;
# a twin left without a load is removed
proc feed_sram_buffer {input source twin_reach} {
  set buffer [$input getInst]
  set driver [[$source getFirstOutput] getInst]
  set far [expr {[distance $driver $buffer] > $twin_reach && [tree_buffer $driver]}]
  set present [[[$input getNet] getFirstOutput] getInst]
  if {[string match sram_clock_feed_* [$present getName]]} {
    if {$far && [[$present findITerm A] getNet] eq [[$driver findITerm A] getNet]
        && [$present getMaster] eq [$driver getMaster] && [$present getLocation] eq [$driver getLocation]} {
      return
    }
    set long [$input getNet]
    $input disconnect
    if {[llength [$long getITerms]] == 1} {
      odb::dbInst_destroy $present
      odb::dbNet_destroy $long
    }
  } elseif {!$far && [$input getNet] eq $source} {
    return
  }
  if {$far} {
    lassign [$driver getLocation] x y
    set long [twin $driver sram_clock_feed_$::sram_feeds $x $y]
    incr ::sram_feeds
    rewire $input $long
  } else {
    rewire $input $source
  }
}

proc sram_candidates {root} {
  set found {}
  foreach net [register_tree [$::block findNet $root]] {
    if {![regexp {delaybuf_|^sram_clock_feed_} [[[$net getFirstOutput] getInst] getName]]} {
      lappend found $net
    }
  }
  return $found
}

proc sram_lead {iterm} {
  return [expr {[capture_arrival $iterm] - [rise_arrival [sta_pin $iterm]]}]
}

foreach entry $buffers {
  lassign $entry iterm name root_name input
  if {[capture_arrival $iterm] eq ""} {
    utl::error FLW 931 "no clocked flip-flop captures the read data of $name"
  }
  set source [sram_feed_source $input]
  set latest [capture_arrival $iterm]
  set delay [expr {[rise_arrival [sta_pin $iterm]] - [rise_arrival [sta_pin [$source getFirstOutput]]]}]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set predicted {}
  foreach net [sram_candidates $root_name] {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set far [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set arrival [rise_arrival [sta_pin [$net getFirstOutput]]]
    if {$far <= $reach && $arrival ne "" && $net ne $source} {
      lappend predicted [list [expr {abs($latest - $arrival - $delay - $target_lead)}] $net $far]
    }
  }
  set tried [list [list [expr {abs([sram_lead $iterm] - $target_lead)}] $source \
    [distance [[$source getFirstOutput] getInst] [$input getInst]] [sram_lead $iterm]]]
  foreach item [lrange [lsort -real -index 0 $predicted] 0 3] {
    lassign $item miss net far
    feed_sram_buffer $input $net $twin_reach
    estimate_parasitics -placement
    set lead [sram_lead $iterm]
    lappend tried [list [expr {abs($lead - $target_lead)}] $net $far $lead]
  }
  set best [lindex $tried 0]
  foreach item [lrange $tried 1 end] {
    if {[lindex $item 0] < [lindex $best 0] - 0.03
        || ([lindex $item 0] < [lindex $best 0] + 0.03 && [lindex $item 2] < [lindex $best 2])} {
      set best $item
    }
  }
  feed_sram_buffer $input [lindex $best 1] $twin_reach
  estimate_parasitics -placement
  utl::info FLW 942 [format "%s: %d feeds tried, %s %.0f um away chosen, lead %.3f ns measured" $name \
    [llength $tried] [[lindex $best 1] getName] [expr {double([lindex $best 2]) / $micron}] [lindex $best 3]]
}

proc report_sram_leads {buffers stage} {
  foreach entry $buffers {
    lassign $entry iterm name root_name input
    utl::info FLW 933 [format "%s fed from %s, %.3f ns ahead of its latest capture flip-flop %s" $name \
      [[$input getNet] getName] [expr {[capture_arrival $iterm] - [rise_arrival [sta_pin $iterm]]}] $stage]
  }
}
report_sram_leads $buffers "at the choice"

# port budgets follow the built tree, so the constraints are read again once it stands and the
# design is repaired against them
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set ::env(SETUP_SLACK_MARGIN) $::env(STAGE_MARGIN_CTS)
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_sram_leads $buffers "after repair"
