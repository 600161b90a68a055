# SRAM clock feeds
# A port is fed again when it leads the latest flip-flop capturing its read data by more than
# 0.45 ns at the slow corner (the kit's SRAM model allows 0.5 ns), or when the paths through its
# read data have less than 0.1 ns of setup slack while it leads by less than 0.3 ns. The new feed
# aims at a lead of 0.4 ns, since every 0.1 ns less lead is taken from the read paths. A port whose
# address and data inputs would keep less than 0.3 ns of setup slack is left alone.
proc sram_pin {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc read_capture {sram_pin} {
  set port [string index [[$sram_pin getMTerm] getName] end]
  set name [[$sram_pin getInst] getName]
  set outputs [get_pins "$name/dout$port*"]
  set worst ""
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set inputs ""
  foreach pin [get_pins -quiet "$name/addr$port* $name/din$port* $name/csb$port $name/web$port $name/wmask$port*"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($inputs eq "" || $slack < $inputs)} {
      set inputs $slack
    }
  }
  set latest ""
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [$endpoint instance]] {
      if {[get_property $pin is_register_clock]} {
        set arrival [rise_arrival $pin]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
          set latest $arrival
        }
      }
    }
  }
  return [list $latest $worst $inputs]
}

# ECO_EDITS lists the kinds of edit made, all five unless set (a trial of one kind at a time)
set kinds {sram_feeds far_feeds gates ports far_sinks}
if {[info exists ::env(ECO_EDITS)]} {
  set kinds $::env(ECO_EDITS)
}
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    lappend sram_buffers $inst
  }
}
foreach buffer [expr {"sram_feeds" in $kinds ? $sram_buffers : {}}] {
  set pin [sram_pin $buffer]
  lassign [read_capture $pin] latest worst inputs
  set clock [rise_arrival [sta_pin $pin]]
  if {$latest eq "" || $clock eq ""} {
    utl::error FLW 941 "no clock arrival at [[$pin getInst] getName]/[[$pin getMTerm] getName] or its capture flip-flops"
  }
  set lead [expr {$latest - $clock}]
  if {$lead <= 0.45 && ($worst eq "" || $worst >= 0.1 || $lead >= 0.3)} {
    continue
  }
  set advance [expr {0.4 - $lead}]
  if {$advance > 0 && $inputs ne "" && $inputs - $advance < 0.3} {
    utl::warn FLW 945 [format "%s/%s (lead %.3f ns, read slack %.3f ns) kept: its inputs have %.3f ns of setup slack" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] $lead $worst $inputs]
    continue
  }
  set head [branch_head [$buffer findITerm A]]
  set feed [$head getNet]
  set delay [expr {$clock - [rise_arrival [sta_pin [$feed getFirstOutput]]]}]
  set best [choose_feed $head $buffer [expr {$latest - 0.4}] $delay [expr {1000 * $micron}]]
  if {$best eq "" || [lindex $best 1] eq $feed} {
    continue
  }
  rewire $head [lindex $best 1]
  utl::info FLW 936 [format "%s/%s (lead %.3f ns, read slack %.3f ns, input slack %.3f ns) fed from %s instead of %s, lead %.3f ns predicted" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $lead $worst $inputs [[lindex $best 1] getName] [$feed getName] \
    [expr {0.4 - [lindex $best 3]}]]
}

# Far SRAM feeds
# An SRAM clock buffer fed from a tree net whose driver stands over 300 um away slowed that net's
# edges at every flip-flop on it (0.26 ns at tt against 150 ps). The long wire gets a clock buffer of
# its own, a twin of the net's driver fed from the same net as the driver, so that the SRAM's clock
# keeps its arrival; it takes with it the antenna diodes nearer the SRAM end.
set feeds 0
foreach buffer [expr {"far_feeds" in $kinds ? $sram_buffers : {}}] {
  set head [branch_head [$buffer findITerm A]]
  set net [$head getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[distance $driver $buffer] <= 300 * $micron || [string match sram_clock_feed_* [$driver getName]]
      || ![tree_buffer $driver]} {
    continue
  }
  set name sram_clock_feed_$feeds
  incr feeds
  set feed [odb::dbInst_create $block [$driver getMaster] $name]
  lassign [$driver getLocation] x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  set long [odb::dbNet_create $block ${name}_net]
  $long setSigType CLOCK
  [$feed findITerm X] connect $long
  rewire [$feed findITerm A] [[$driver findITerm A] getNet]
  rewire $head $long
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[diode $inst] && [distance $inst [$head getInst]] < [distance $inst $driver]} {
      rewire $iterm $long
    }
  }
  utl::info FLW 942 [format "%s, beside %s, drives the feed of %s, %.0f um away" $name [$driver getName] \
    [$buffer getName] [expr {double([distance $driver $buffer]) / $micron}]]
}

# Clock gates against the port registers
# Sign-off holds every register at a port within 0.5 ns of the port registers' mean clock arrival
# at the slow corner. A gate whose port registers arrive more than 0.45 ns off that mean is moved
# toward it by whole stages of its delay chain (the clock buffers that the tree builder put in
# front of it; a clkbuf_16 stage takes 0.28 ns at the slow corner): an early branch gets more
# stages, a late one loses some. Arrivals after the edit are known once the nets are routed and
# extracted; the log gives the prediction.
# Port registers here are the registers within three cells of a data port.
set port_registers {}
foreach port [get_ports -quiet * -filter "direction==input"] {
  if {[regexp {^(clk|reg_clk|rst_n|reg_rst_n|test_mode|scan_en|scan_in.*)$} [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat -levels 3] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} {
      dict set port_registers [$inst getName] 1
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
      dict set port_registers [$inst getName] 1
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
set clk_port_sinks [port_sinks [clock_sinks [$block findNet clk] 1]]
set port_mean [mean_arrival $clk_port_sinks]
utl::info FLW 943 [format "%d port registers on clk, mean clock arrival %.3f ns" [llength $clk_port_sinks] $port_mean]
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
set stage_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set stages 0
set moved_gates {}
foreach gate [expr {"gates" in $kinds ? [$block getInsts] : {}}] {
  if {![clock_gate $gate]} {
    continue
  }
  set branch [port_sinks [clock_sinks [[$gate findITerm GCLK] getNet] 1]]
  set arrival [mean_arrival $branch]
  if {$arrival eq "" || abs($port_mean - $arrival) <= 0.45} {
    continue
  }
  set chain [delay_chain $gate]
  set stage 0.28
  if {[llength $chain] > 0} {
    set first [rise_arrival [sta_pin [[lindex $chain 0] findITerm A]]]
    set last [rise_arrival [sta_pin [$gate findITerm CLK]]]
    set stage [expr {($last - $first) / [llength $chain]}]
  }
  set count [expr {round(($port_mean - $arrival) / $stage)}]
  if {$count > 0} {
    set head [$gate findITerm CLK]
    set feed [$head getNet]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name eco_delaybuf_$stages
      incr stages
      set buffer [odb::dbInst_create $block $stage_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      rewire [$buffer findITerm A] $feed
      rewire [$buffer findITerm X] $net
      set feed $net
    }
    rewire $head $feed
  } elseif {$count < 0 && [llength $chain] > 0} {
    # The gate alone skips its lowest stages, since a stage higher up can feed other branches as
    # well: removing one that did left 478 flip-flops of frame input 2 without a clock (attempt 8).
    # A skipped buffer that then drives nothing is removed, with the antenna diodes on its output.
    set count [expr {max($count, -[llength $chain])}]
    set skipped [lrange $chain end-[expr {-$count - 1}] end]
    rewire [$gate findITerm CLK] [[[lindex $skipped 0] findITerm A] getNet]
    foreach inst [lreverse $skipped] {
      set output [[$inst findITerm X] getNet]
      set loads {}
      set diodes {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          if {[diode [$iterm getInst]]} {
            lappend diodes [$iterm getInst]
          } else {
            lappend loads $iterm
          }
        }
      }
      if {[llength $loads] || [llength [$output getBTerms]]} {
        break
      }
      foreach diode_inst $diodes {
        odb::dbInst_destroy $diode_inst
      }
      odb::dbInst_destroy $inst
      dict unset rewired [$output getName]
      odb::dbNet_destroy $output
    }
  } else {
    utl::warn FLW 947 [format "%s: %d port registers at %.3f ns, and no delay stage to take away" \
      [$gate getName] [llength $branch] $arrival]
    continue
  }
  lappend moved_gates $gate
  utl::info FLW 937 [format "%s: %d port registers at %.3f ns, %+d delay stages of %.3f ns, predicted %.3f ns" \
    [$gate getName] [llength $branch] $arrival $count $stage [expr {$arrival + $count * $stage}]]
}

# Port buffers
# The scan ports were stitched after the flow buffered the ports, so they meet logic directly.
# Each input port that reaches a cell other than a buffer, and each output port driven by one,
# gets a buffer beside its pin (a tie cell's constant output needs none); the antenna diodes within 50 um of the pin stay on the port's side.
set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set port_buffers 0
proc port_location {bterm} {
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5 * $::micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 5 * $::micron)}]
  return [list $x $y]
}
foreach bterm [expr {"ports" in $kinds ? [$block getBTerms] : {}}] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![diode $inst] && ![tree_buffer $inst] && ![regexp {dlybuf|conb} [[$inst getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name port_buffer_$port_buffers
  incr port_buffers
  set buffer [odb::dbInst_create $block $port_master $name]
  $buffer setLocation {*}[port_location $bterm]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    set moved {}
    foreach iterm [$net getITerms] {
      if {![diode [$iterm getInst]] || [distance [$iterm getInst] $buffer] > 50 * $micron} {
        lappend moved $iterm
      }
    }
    foreach iterm $moved {
      rewire $iterm $inner
    }
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm X] $inner
  } else {
    set kept {}
    foreach iterm [$net getITerms] {
      if {[diode [$iterm getInst]] && [distance [$iterm getInst] $buffer] <= 50 * $micron} {
        lappend kept $iterm
      }
    }
    $bterm disconnect
    $bterm connect $inner
    foreach iterm $kept {
      rewire $iterm $inner
    }
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm X] $inner
    dict set rewired [$net getName] 1
  }
  utl::info FLW 944 "$name buffers port [$bterm getName]"
}
# Far flip-flops on a clock net
# On the ECO's first full reroute (attempt 7), candidate_fields[12] and [13] hung on a leaf net
# whose driver stood 870 um away, with the other four flip-flops of that net beside the driver; their
# clock edge took 266.6 ps at tt against 150. A tree net whose flip-flops stand over 500 um from its
# driver gets a twin of the driver beside those flip-flops, fed from the driver's own input net, so
# that the long wire is on the tree's upper level, ahead of a buffer, and the far flip-flops keep
# about their arrival; it takes with it the antenna diodes nearer the far flip-flops.
set twins 0
set tree_nets {}
foreach net [expr {"far_sinks" in $kinds ? [$block getNets] : {}}] {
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
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$iterm isClocked] && ![clock_gate $inst]
        && [[$inst getMaster] getType] ne "BLOCK" && [distance $driver $inst] > 500 * $micron} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  set name clock_twin_$twins
  incr twins
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  $twin setLocation $cx $cy
  $twin setPlacementStatus PLACED
  set near [odb::dbNet_create $block ${name}_net]
  $near setSigType CLOCK
  [$twin findITerm X] connect $near
  rewire [$twin findITerm A] [[$driver findITerm A] getNet]
  foreach iterm $far {
    rewire $iterm $near
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[diode $inst] && [distance $inst $twin] < [distance $inst $driver]} {
      rewire $iterm $near
    }
  }
  utl::info FLW 948 [format "%s, a twin of %s, drives %d flip-flops of %s over 500 um from it" \
    $name [$driver getName] [llength $far] [$net getName]]
}
# ECO_PLAN_ONLY stops a trial here, before any repair, placement or routing, with timing on
# placement parasitics throughout, to compare the edits with one another and with none.
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  estimate_parasitics -placement
  report_slack "after the edits ($kinds), placement parasitics"
  foreach gate $moved_gates {
    set branch [port_sinks [clock_sinks [[$gate findITerm GCLK] getNet] 1]]
    utl::info FLW 949 [format "%s: port registers at %.3f ns on placement parasitics, mean %.3f ns" \
      [$gate getName] [mean_arrival $branch] [mean_arrival $clk_port_sinks]]
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1
  report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1
  exit
}

