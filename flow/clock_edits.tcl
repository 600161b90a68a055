set ::block [ord::get_db_block]
set micron [$::block getDbUnitsPerMicron]

proc tree_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc clock_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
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

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# flip-flop clock pins below a net, through tree buffers and, with gates set, through clock gates
proc clock_sinks {root gates} {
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
      if {[tree_buffer $inst] || ($gates && [clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$iterm isClocked] && ![clock_gate $inst] && [[$inst getMaster] getType] ne "BLOCK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# tree buffers in front of a gate, first to last
proc delay_chain {gate} {
  set chain {}
  set iterm [$gate findITerm CLK]
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *delaybuf_* [[$driver getInst] getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set iterm [[$driver getInst] findITerm A]
  }
}

# the input pin that a branch is fed at, past the tree builder's delay buffers
proc branch_head {iterm} {
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {delaybuf_\d+_|^sram_clock_feed_} [[$driver getInst] getName]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# a copy of a tree buffer beside the given point, fed from the buffer's own input net
proc twin {driver name x y} {
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm X] connect $net
  rewire [$copy findITerm A] [[$driver findITerm A] getNet]
  return $net
}

# port registers
# registers within three cells of a data port; sign-off holds their clock arrivals within 0.5 ns
# of their mean at the slow corner
set ::port_registers {}
foreach port [get_ports -quiet * -filter "direction==input"] {
  if {[regexp {^(clk|reg_clk|rst_n|reg_rst_n|test_mode|scan_en|scan_in.*)$} [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat -levels 3] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} {
      dict set ::port_registers [$inst getName] 1
    }
  }
}
foreach port [get_ports -quiet * -filter "direction==output"] {
  if {[string match scan_out* [get_full_name $port]]} {
    continue
  }
  foreach cell [get_fanin -to $port -flat -only_cells -levels 3] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [regexp {__s?e?df} [[$inst getMaster] getName]]} {
      dict set ::port_registers [$inst getName] 1
    }
  }
}

proc port_sinks {sinks} {
  set found {}
  foreach iterm $sinks {
    if {[dict exists $::port_registers [[$iterm getInst] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# gates against the port registers
# A gate whose port registers arrive more than 0.4 ns off the mean of all port registers is moved
# toward it by whole clkbuf_16 stages in front of it. The tree builder's own balancing left the
# track word's registers, behind the track gate and its delay buffers, 0.89 ns ahead of that mean
# once routed (run base).
set port_mean [mean_arrival [port_sinks [clock_sinks [$::block findNet clk] 1]]]
utl::info FLW 943 [format "%d port registers, mean clock arrival %.3f ns" [dict size $::port_registers] $port_mean]
set stage_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set stages 0
foreach gate [$::block getInsts] {
  if {![clock_gate $gate]} {
    continue
  }
  set branch [port_sinks [clock_sinks [[$gate findITerm GCLK] getNet] 1]]
  set arrival [mean_arrival $branch]
  if {$arrival eq "" || abs($port_mean - $arrival) <= 0.4} {
    continue
  }
  set chain [delay_chain $gate]
  set stage 0.28
  if {[llength $chain]} {
    set first [rise_arrival [sta_pin [[lindex $chain 0] findITerm A]]]
    set last [rise_arrival [sta_pin [$gate findITerm CLK]]]
    set stage [expr {($last - $first) / [llength $chain]}]
  }
  set count [expr {round(($port_mean - $arrival) / $stage)}]
  if {$count > 0} {
    set head [$gate findITerm CLK]
    set feed [$head getNet]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name gate_delaybuf_$stages
      incr stages
      set buffer [odb::dbInst_create $::block $stage_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $::block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      set feed $net
    }
    rewire $head $feed
  } elseif {$count < 0 && [llength $chain]} {
    # Only the gate skips stages, and only its lowest ones, since a stage higher up can feed
    # other branches too. A skipped stage left driving nothing is removed.
    set count [expr {max($count, -[llength $chain])}]
    set skipped [lrange $chain end-[expr {-$count - 1}] end]
    rewire [$gate findITerm CLK] [[[lindex $skipped 0] findITerm A] getNet]
    foreach inst [lreverse $skipped] {
      set output [[$inst findITerm X] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![diode [$iterm getInst]]} {
          incr loads
        }
      }
      if {$loads || [llength [$output getBTerms]]} {
        break
      }
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  } else {
    utl::warn FLW 947 [format "%s: %d port registers at %.3f ns, and no delay stage to take away" \
      [$gate getName] [llength $branch] $arrival]
    continue
  }
  estimate_parasitics -placement
  utl::info FLW 937 [format "%s: %d port registers at %.3f ns, %+d stages of %.3f ns, now %.3f ns" \
    [$gate getName] [llength $branch] $arrival $count $stage [mean_arrival $branch]]
}

# far flip-flops
# A leaf net whose flip-flops stand over 500 um from its driver gets a twin of the driver at
# their centre, so that the long wire is on the level above and the far flip-flops get a sharp
# edge (two candidate-field flip-flops 870 um from their driver took 0.27 ns at tt). A flip-flop
# that the tree builder hung on a trunk net, one that also drives tree buffers, gets a twin of its
# own beside it when it stands over 200 um from the driver: two such flip-flops 330 and 340 um
# from a level-4 buffer of the register tree took 246 ps at tt against 150 (run trial3).
set twins 0
set tree_nets {}
foreach net [$::block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend tree_nets $net
  }
}
foreach net $tree_nets {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set driver [$output getInst]
  if {![tree_buffer $driver] || [regexp {^sram_clock_|delaybuf_} [$driver getName]]} {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]
        && ![string match sram_clock_* [[$iterm getInst] getName]]} {
      set trunk 1
    }
  }
  set limit [expr {($trunk ? 200 : 500) * $micron}]
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$iterm isClocked] && ![clock_gate $inst]
        && [[$inst getMaster] getType] ne "BLOCK" && [distance $driver $inst] > $limit} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set groups [expr {$trunk ? [lmap iterm $far {list $iterm}] : [list $far]}]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set near [twin $driver clock_twin_$twins [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    incr twins
    foreach iterm $group {
      rewire $iterm $near
    }
    utl::info FLW 948 [format "clock_twin_%d, a twin of %s, drives %d flip-flops of %s over %.0f um away" \
      [expr {$twins - 1}] [$driver getName] [llength $group] [$net getName] [expr {double($limit) / $micron}]]
  }
}
estimate_parasitics -placement
