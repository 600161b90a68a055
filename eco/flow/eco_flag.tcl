source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json
read_db $::env(ECO_SOURCE)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set work $::env(RESULTS_DIR)/eco_route
file mkdir $work

proc db_name {verilog_name} {
  string map {[ \\[ ] \\]} [string trimleft $verilog_name \\]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 960 "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "no instance $name"
  }
  return $inst
}

# cells as released
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

# the new registers' cones (flow/eco_cone.py), copied in with names of their own
# Existing nets that gain a pin keep their wires and are routed only to the new pins (branches).
# Nets that lose a pin or a driver are routed again whole.
set new_cells {}
set new_nets {}
set branches {}
set rerouted {}
set targets {}
set cones [json::json2dict [read [open $::env(ECO_CONE)]]]
foreach cone $cones {
  set module [dict get $cone module]
  set path [string map {. /} [lindex [split $module \$] end]]
  set prefix [db_name [join [lrange [split $path /] 1 end] /]]/
  set register_name $prefix[db_name [dict get $cone register]]

  # neighbour: the register of the next lower bit, whose clock leaf, reset and port buffer the new one shares
  if {![regexp {^(.*)\\\[(\d+)\\\](.*)$} $register_name -> base bit suffix]} {
    utl::error FLW 962 "$register_name is not a bus bit"
  }
  set neighbour [find_inst "$base\\\[[expr {$bit - 1}]\\\]$suffix"]
  utl::info FLW 963 "$register_name placed beside [$neighbour getName] ([[$neighbour getMaster] getName])"

  # nets inside the cone
  set nets {}
  foreach {gate cell} [dict get $cone gates] {
    dict for {pin net} [dict get $cell pins] {
      if {[dict exists $cone leaves $net] || [dict exists $nets $net]} {
        continue
      }
      set db_net [odb::dbNet_create $block ${prefix}eco_net[string trim $net _\\]]
      dict set nets $net $db_net
      lappend new_nets $db_net
    }
  }
  dict for {net leaf} [dict get $cone leaves] {
    if {[dict get $leaf kind] ne "register"} {
      utl::error FLW 964 "cone leaf $net is a [dict get $leaf kind]: only registers are handled"
    }
    set source [find_inst $prefix[db_name [dict get $leaf instance]]]

    # Each register output reaches the cone through a buffer of its own beside it, so the released
    # net gains one short branch and one input. Wired straight to two gates and an antenna diode,
    # z_sum[19]'s flip-flop drove 102.6 fF at ss, over its 102.5 fF limit.
    set leaf_name [string map {\\ {} [ _ ] {}} $net]
    set leaf_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] ${prefix}eco_leaf_$leaf_name]
    set leaf_net [odb::dbNet_create $block ${prefix}eco_net_leaf_$leaf_name]
    lappend new_cells $leaf_buffer
    lappend new_nets $leaf_net
    [$leaf_buffer findITerm A] connect [net_of $source [dict get $leaf pin]]
    [$leaf_buffer findITerm X] connect $leaf_net
    dict set targets $leaf_buffer [$source getLocation]
    dict set nets $net $leaf_net
  }

  # gates
  foreach {gate cell} [dict get $cone gates] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master ${prefix}eco[string trim $gate _\\]]
    lappend new_cells $inst
    dict for {pin net} [dict get $cell pins] {
      [$inst findITerm $pin] connect [dict get $nets $net]
    }
  }

  # the register, with the neighbour's scan master, clock leaf, reset and scan enable
  set register [odb::dbInst_create $block [$neighbour getMaster] $register_name]
  lappend new_cells $register
  set cell [dict get $cone register_cell]
  [$register findITerm D] connect [dict get $nets [dict get $cell pins D]]
  foreach pin {CLK RESET_B SCE} {
    [$register findITerm $pin] connect [net_of $neighbour $pin]
  }
  set output [odb::dbNet_create $block ${prefix}eco_net_[string map {\\ {} [ _ ] {}} [dict get $cell pins Q]]]
  lappend new_nets $output
  [$register findITerm Q] connect $output

  # output buffer like the neighbour's, in place of the tie
  set port [$block findBTerm [string trimleft [dict get $cell pins Q] \\]]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match *conb* [[$tie getMaster] getName]]} {
      utl::error FLW 965 "[$port getName] is driven by [$tie getName], not a tie"
    }
    utl::info FLW 966 "tie [$tie getName] removed from [$port getName]"
    odb::dbInst_destroy $tie
  }
  set neighbour_buffer ""
  foreach iterm [[net_of $neighbour Q] getITerms] {
    set candidate [$iterm getInst]
    if {[$candidate findITerm X] ne "NULL" && [llength [[net_of $candidate X] getBTerms]] > 0} {
      set neighbour_buffer $candidate
    }
  }
  if {$neighbour_buffer eq ""} {
    utl::error FLW 973 "[$neighbour getName] drives no output buffer"
  }
  set buffer [odb::dbInst_create $block [$neighbour_buffer getMaster] output_[string map {[ _ ] {}} [$port getName]]]
  lappend new_cells $buffer
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $port_net
  lappend rerouted $port_net

  # targets: the register beside its neighbour, the buffer beside the neighbour's, and each gate at
  # the mean of the placed pins that it joins
  dict set targets $register [$neighbour getLocation]
  dict set targets $buffer [$neighbour_buffer getLocation]
  # the gate that drives the register stands beside it, so that the long nets of the cone are
  # driven by its buffers: placed at the mean of its pins, the a21oi_1 drove 280 um into the
  # register (1.70 ns of slew at ss)
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq [[$register findITerm D] getNet]} {
        dict set targets $inst [dict get $targets $register]
      }
    }
  }

  # two passes, since a gate between two new gates has a target only once they have theirs
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $new_cells {
      if {[dict exists $targets $inst]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {[dict exists $before [$owner getName]]} {
            lassign [$owner getLocation] x y
          } elseif {$owner ne $inst && [dict exists $targets $owner]} {
            lassign [dict get $targets $owner] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  foreach inst $new_cells {
    if {![dict exists $targets $inst]} {
      utl::error FLW 978 "[$inst getName] has no placed neighbour"
    }
  }

  # scan: the register joins the chain just ahead of the nearest scan flip-flop whose scan input
  # net has no other load, so that only that two-pin net is routed again
  lassign [dict get $targets $register] rx ry
  set best ""
  foreach inst [$block getInsts] {
    if {$inst eq $register || [$inst findITerm SCD] eq "NULL" || ![dict exists $before [$inst getName]]} {
      continue
    }
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL" || [llength [$scan_net getITerms]] != 2 || [llength [$scan_net getBTerms]] != 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  # A delay cell of the flow's hold repair sits on the new link: without it the link missed hold
  # by 0.038 ns at ff, the register's clock leaf arriving early against the successor's.
  set scan_net [net_of $best SCD]
  set hold [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_2] ${prefix}eco_hold_scan]
  set hold_net [odb::dbNet_create $block ${prefix}eco_net_scan]
  lappend new_cells $hold
  lappend new_nets $hold_net
  [$hold findITerm A] connect $output
  [$hold findITerm X] connect $hold_net
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $hold_net
  [$register findITerm SCD] connect $scan_net
  dict set targets $hold [$best getLocation]
  lappend rerouted $scan_net
  set ::scan_successor $best
  utl::info FLW 967 "$register_name joins the scan chain ahead of [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# placement
# Each new cell takes the nearest free sites to its target that no met1 wire crosses, so that the
# router can reach its pins without moving the wires of nets that the ECO leaves alone.
proc row_intervals {y_low y_high boxes} {
  set intervals {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 < $y_high && $y2 > $y_low} {
      lappend intervals [list $x1 $x2]
    }
  }
  return $intervals
}

proc clear_of {x1 x2 intervals} {
  foreach interval $intervals {
    if {[lindex $interval 0] < $x2 && [lindex $interval 1] > $x1} {
      return 0
    }
  }
  return 1
}

proc load_sites {label points {exclude {}}} {
  set margin 80000
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  write_def $::work/$label.def
  exec python3 $::env(FLOW_DIR)/eco_route.py blocked --def $::work/$label.def --tech-lef $::env(TECH_LEF) \
    --window {*}$window --exclude {*}$exclude --out $::work/$label.tcl >@ stdout 2>@ stderr
  source $::work/$label.tcl
  set ::rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] >= [lindex $window 1] && [$box yMin] <= [lindex $window 3]} {
      dict set ::rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    }
  }
  set instance_boxes {}
  foreach inst [$::block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend instance_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::taken {}
  set ::wired {}
  set ::own {}
  dict for {y row} $::rows {
    dict set ::taken $y [row_intervals [expr {$y + 1}] [expr {[lindex $row 2] - 1}] $instance_boxes]
    dict set ::wired $y [row_intervals $y [lindex $row 2] $met1_blocked]
    dict set ::own $y [row_intervals $y [lindex $row 2] $met1_own]
  }
}

# under_own: the cell must also sit under met1 of the nets excluded in load_sites
proc place_cell {inst tx ty {under_own 0}} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set order [lsort -integer -index 1 [lmap y [dict keys $::rows] {list $y [expr {abs($y - $ty)}]}]]
  foreach entry $order {
    lassign $entry y dy
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    lassign [dict get $::rows $y] x_low x_high y_high site orient
    set first [expr {$x_low + (($tx - $x_low) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      if {$best ne "" && $step * $site + $dy >= [lindex $best 0]} {
        break
      }
      set found 0
      foreach x [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        if {$x < $x_low || $x + $width > $x_high} {
          continue
        }
        if {[clear_of $x [expr {$x + $width}] [dict get $::taken $y]] && [clear_of $x [expr {$x + $width}] [dict get $::wired $y]]
            && (!$under_own || ![clear_of $x [expr {$x + $width}] [dict get $::own $y]])} {
          set best [list [expr {abs($x - $tx) + $dy}] $x $y $orient]
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 977 "no free site clear of met1 wiring for [$inst getName]"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::taken $y [list $x [expr {$x + $width}]]
  utl::info FLW 968 [format "new cell %s %s at (%.2f, %.2f), %.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}]]
}

load_sites unplaced [dict values $targets]
foreach inst $new_cells {
  place_cell $inst {*}[dict get $targets $inst]
}
check_placement -verbose

# routing
# New nets and nets that lost a pin are routed whole. Existing nets that only gain pins are
# routed from those pins to their own wires. Each round runs in a session of its own, on the DEF
# (flow/eco_route.py and flow/eco_route.tcl), and its wires are copied into this database.
set tech [$db getTech]
set encoder [odb::dbWireEncoder]
proc splice_wire {name mode paths} {
  set net [$::block findNet $name]
  if {$mode eq "append"} {
    $::encoder append [$net getWire]
  } else {
    $::encoder begin [odb::dbWire_create $net]
  }
  foreach path $paths {
    set steps [lassign $path layer]
    $::encoder newPath [$::tech findLayer $layer] ROUTED
    foreach step $steps {
      switch [lindex $step 0] {
        point { $::encoder addPoint {*}[lrange $step 1 end] }
        via {
          set via [$::tech findVia [lindex $step 1]]
          if {$via eq "NULL"} {
            utl::error FLW 970 "via [lindex $step 1] of net $name is not in the technology"
          }
          $::encoder addTechVia $via
        }
        rect { $::encoder addRect {*}[lrange $step 1 end] }
      }
    }
  }
  $::encoder end
}

proc route_round {label whole branches} {
  set dir $::work/$label
  file mkdir $dir
  set file [open $dir/whole.txt w]
  puts $file [join $whole \n]
  close $file
  set file [open $dir/branches.txt w]
  dict for {name pins} $branches {
    foreach pin $pins {
      puts $file "$name [join $pin]"
    }
  }
  close $file
  utl::info FLW 969 "$label: [llength $whole] nets routed whole, [dict size $branches] nets gain branches"
  write_def $dir/edited.def
  exec python3 $::env(FLOW_DIR)/eco_route.py hold --def $dir/edited.def --whole $dir/whole.txt \
    --branches $dir/branches.txt --tech-lef $::env(TECH_LEF) --out $dir/hold.tcl >@ stdout 2>@ stderr
  exec env ECO_ROUTE_DIR=$dir openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(FLOW_DIR)/eco_route.tcl \
    > $::env(REPORTS_DIR)/eco_route_$label.log 2>@ stderr
  exec python3 $::env(FLOW_DIR)/eco_route.py splice --def $dir/routed.def --whole $dir/whole.txt \
    --branches $dir/branches.txt --out $dir/splice.tcl >@ stdout 2>@ stderr
  source $dir/splice.tcl
  foreach line [split [exec cat $::env(REPORTS_DIR)/eco_route_$label.log] \n] {
    if {[string match {*DRT-0199*} $line]} {
      utl::info FLW 979 "$label: [string trim $line]"
    }
  }
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $new_nets $net] >= 0 || [lsearch -exact $rerouted $net] >= 0} {
      continue
    }
    dict lappend branches [$net getName] [list [$inst getName] [[$iterm getMTerm] getName] {*}[pin_point $iterm]]
  }
}
set whole {}
foreach net [concat $new_nets $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend whole [$net getName]
}
utl::info FLW 980 "[llength $new_cells] cells added"
route_round route $whole $branches

# antennas
# A gate that the new wiring leaves over the ratio gets a diode beside it, on free sites that only
# its own net's met1 crosses, joined to that met1 right above it: a diode whose branch reached the
# net on met2 did not count against a met1 ratio.
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set report $::env(REPORTS_DIR)/eco_flag_antennas_$round.log
  check_antennas -report_file $report
  set violations {}
  set net ""
  set iterm ""
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      continue
    }
    if {[string match *VIOLATED* $line] && $iterm ne "" && (![dict exists $violations $net] || [lsearch -exact [dict get $violations $net] $iterm] < 0)} {
      dict lappend violations $net $iterm
    }
  }
  if {![dict size $violations]} {
    break
  }
  set points {}
  dict for {net iterms} $violations {
    foreach iterm $iterms {
      lappend points [pin_point $iterm]
    }
  }
  load_sites antenna_sites_$round $points [dict keys $violations]
  set branches {}
  dict for {net iterms} $violations {
    foreach iterm $iterms {
      set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes]
      incr diodes
      lappend new_cells $diode
      place_cell $diode {*}[pin_point $iterm] 1
      check_placement -verbose
      [$diode findITerm DIODE] connect [$block findNet $net]
      dict lappend branches $net [list [$diode getName] DIODE {*}[pin_point [$diode findITerm DIODE]] {*}[pin_point [$diode findITerm DIODE]]]
    }
  }
  route_round antenna_$round {} $branches
}

# scan chain lengths: the chain that the register joined gains one
proc is_buffer {master} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [$master getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc chain_end {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      return $chain
    }
  }
  if {$depth > 4000} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [chain_end [[$inst findITerm Q] getNet] [expr {$depth + 1}]]
    }
    if {[is_buffer [$inst getMaster]]} {
      set chain [chain_end [output_net $inst] [expr {$depth + 1}]]
      if {$chain ne ""} {
        return $chain
      }
    }
  }
  return ""
}
set chain [chain_end [[$::scan_successor findITerm Q] getNet] 0]
if {$chain eq ""} {
  utl::error FLW 975 "no scan_out port after [$::scan_successor getName]"
}
set lines {}
foreach line [split [string trim [read [open $::env(ECO_SCAN_CHAINS)]]] \n] {
  if {[regexp "^chain $chain " $line] && [regexp { length (\d+) } $line -> length]} {
    set line [regsub { length \d+ } $line " length [expr {$length + 1}] "]
    utl::info FLW 976 "scan chain $chain now [expr {$length + 1}] flip-flops long"
  }
  lappend lines $line
}
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $lines \n]
close $file

# fill and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source $::env(FLOW_DIR)/check_driven.tcl
check_driven
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_flag_antennas.log]} {
  utl::error FLW 981 "antenna violations remain, see $::env(REPORTS_DIR)/eco_flag_antennas.log"
}

# figures of the edit
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
utl::info FLW 971 "cells added $added, resized $resized, moved $moved"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
