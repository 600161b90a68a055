namespace eval scan {}

proc scan::is_buffer {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [$master getName]]
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc scan::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan::input_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc scan::clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [scan::driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan::is_buffer [$inst getMaster]]} {
      set net [[scan::input_iterm $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flip-flop, port or tie behind a data pin, through buffers
proc scan::source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [scan::driver $net]
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} { return [list flop $inst] }
    if {[scan::is_buffer [$inst getMaster]]} {
      set net [[scan::input_iterm $inst] getNet]
      continue
    }
    if {[regexp {conb} [[$inst getMaster] getName]]} { return [list tie $inst] }
    return [list logic $inst]
  }
  return [list none ""]
}

# the one flip-flop D pin that a Q output feeds, through buffers, or NULL
proc scan::single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength [$net getBTerms]] || [llength $loads] != 1} { return NULL }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[scan::is_buffer [$inst getMaster]]} {
    return [scan::single_load [[scan::output_iterm $inst] getNet]]
  }
  if {[[$load getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} { return $inst }
  return NULL
}

proc scan::output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_q"]
    $q connect $net
  }
  return [$q getNet]
}

# a unit is one flip-flop, or a synchronizer's two stages in order; its place is its first flop's
proc scan::place_order {units columns} {
  set flops 0
  foreach unit $units { incr flops [llength [dict get $unit flops]] }
  set by_x [lsort -real -index 1 [lmap unit $units { list $unit [dict get $unit x] }]]
  set groups {}
  set group {}
  set count 0
  set target [expr {double($flops) / $columns}]
  foreach entry $by_x {
    set unit [lindex $entry 0]
    lappend group $unit
    incr count [llength [dict get $unit flops]]
    if {$count >= $target * ([llength $groups] + 1) && [llength $groups] < $columns - 1} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  return $groups
}

proc scan::by_y {units order} {
  set keyed [lmap unit $units { list $unit [dict get $unit y] }]
  return [lmap entry [lsort -real -index 1 -$order $keyed] { lindex $entry 0 }]
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set register_chain [expr {$chain_count - 1}]

# scan flip-flops by clock and edge
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [scan::clock_root [$inst findITerm CLK]]
  if {$root ni {clk reg_clk}} {
    utl::error FLW 920 "[$inst getName] is clocked from '$root', not from clk or reg_clk"
  }
  regexp {df\w\w([pn])_\d+$} [[$inst getMaster] getName] -> edge
  dict set flops [$inst getName] [dict create inst $inst clock $root edge $edge]
}

# synchronizer first stages: D from a port, a tie or a flip-flop of the other clock, and Q into
# the D pin of one flip-flop of the same clock
# such a stage is always followed by its second stage in its chain, so no chain ends on it and its
# output feeds nothing but that stage
set follows {}
dict for {name flop} $flops {
  set inst [dict get $flop inst]
  lassign [scan::source [$inst findITerm D]] kind source
  set foreign [expr {$kind in {port tie} || ($kind eq "flop" && [dict get $flops [$source getName] clock] ne [dict get $flop clock])}]
  if {!$foreign} continue
  set next [scan::single_load [scan::output_net $inst]]
  if {$next ne "NULL" && [dict get $flops [$next getName] clock] eq [dict get $flop clock]} {
    dict set follows $name [$next getName]
  }
}
set seconds [dict values $follows]

# units
set units [dict create clk {} reg_clk {}]
dict for {name flop} $flops {
  if {$name in $seconds} continue
  set members [list $name]
  if {[dict exists $follows $name]} { lappend members [dict get $follows $name] }
  lassign [[dict get $flop inst] getLocation] x y
  set unit [dict create flops $members x $x y $y negative [expr {[dict get $flop edge] eq "n"}]]
  dict lappend units [dict get $flop clock] $unit
}

# chains 0 to 6 snake through two columns of clk flip-flops each, up the first and down the
# second, so each starts and ends near the scan pins in the south gap; chain 7 does the same with
# the reg_clk flip-flops, and falling-edge flip-flops lead their chain
set chains {}
set columns [scan::place_order [dict get $units clk] [expr {2 * $register_chain}]]
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend chains [concat [scan::by_y [lindex $columns [expr {2 * $chain}]] increasing] \
    [scan::by_y [lindex $columns [expr {2 * $chain + 1}]] decreasing]]
}
set columns [scan::place_order [dict get $units reg_clk] 2]
lappend chains [concat [scan::by_y [lindex $columns 0] increasing] [scan::by_y [lindex $columns 1] decreasing]]
set chains [lmap chain $chains {
  set falling [lmap unit $chain { if {[dict get $unit negative]} { set unit } else continue }]
  set rising [lmap unit $chain { if {![dict get $unit negative]} { set unit } else continue }]
  concat $falling $rising
}]

# stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [concat {*}[lmap unit [lindex $chains $chain] { dict get $unit flops }]]
  if {![llength $names]} {
    utl::error FLW 921 "scan chain $chain is empty"
  }

  # the scan input's net, past any port buffer
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [$net getITerms]] == 1 && [scan::is_buffer [[[lindex [$net getITerms] 0] getInst] getMaster]]} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set net [[scan::output_iterm $buffer] getNet]
  }
  foreach name $names {
    set inst [dict get $flops $name inst]
    [$inst findITerm SCD] connect $net
    set net [scan::output_net $inst]
  }

  # the RTL ties scan_out low: the tie is cut off and the last Q takes its place, behind any
  # port buffer.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set tie_net [$bterm getNet]
  while {1} {
    set driver [scan::driver $tie_net]
    if {$driver eq "NULL" || ![scan::is_buffer [[$driver getInst] getMaster]]} break
    set load [scan::input_iterm [$driver getInst]]
    set tie_net [$load getNet]
  }
  $load disconnect
  $load connect $net
  if {$driver ne "NULL" && [regexp {conb} [[[$driver getInst] getMaster] getName]]} {
    if {[scan::input_count $tie_net] == 0} {
      set tie [$driver getInst]
      odb::dbNet_destroy $tie_net
      odb::dbInst_destroy $tie
    }
  }

  set clock [dict get $flops [lindex $names 0] clock]
  puts $report "chain $chain clock $clock length [llength $names] first [lindex $names 0] last [lindex $names end]"
  utl::info FLW 922 "scan chain $chain: [llength $names] flip-flops on $clock"
}
close $report

# scan port buffers
# buffer_ports ran before the chains were stitched, when scan_in had no load and scan_out a tie,
# so each scan port gets its buffer here, beside its pin
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[scan::is_buffer [[$iterm getInst] getMaster]]} { set buffered 1 }
  }
  if {$buffered && [llength [$net getITerms]] == 1} continue

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 5000)}]
  set buffer [odb::dbInst_create $block $port_buffer_master scan_port_buffer_$port_buffers]
  incr port_buffers
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block [$buffer getName]_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
}
utl::info FLW 923 "$port_buffers scan ports buffered"
