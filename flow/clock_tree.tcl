# the flow sources this file inside a procedure, and the procedures below share these
global block tree_micron sink_left column_width columns band_bottom row_height rows tree_master taps nodes branching

source $::env(FLOW_DIR)/tie_padding.tcl

set block [ord::get_db_block]
set tree_micron [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [$block findNet clk]

proc master {name} {
  return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::tree_micron)}] [expr {round($y * $::tree_micron)}]
  $inst setPlacementStatus PLACED
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / $::tree_micron}] [expr {$y / $::tree_micron}]]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc is_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked two SRAMs 0.56 and 1.07 ns ahead
# of their capture flip-flops in release 1.0, so the pins come off the net and join the tree below.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1}} {
      continue
    }
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net for the tree"

source $::env(FLOW_DIR)/sram_pin_buffers.tcl

# band between the macro rows
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $tree_micron}]
set core_top [expr {[$core yMax] / $tree_micron}]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] / $tree_micron < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / $tree_micron)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / $tree_micron)}]
  }
}

# sinks: flip-flops on clk and the clock gates
set free {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    lappend gates $inst
  } elseif {[$iterm isClocked]} {
    lappend free $iterm
  } else {
    utl::error FLW 960 "[$inst getName] ([[$inst getMaster] getName]) on clk is neither a flip-flop nor a clock gate"
  }
}

# SRAM clock pins join the free branches, each on a leaf buffer of its own beside the pin, so that
# the lead trim on the global routes (flow/sram_lead_trim.tcl) can delay it alone
lappend free {*}$::sram_clock_pins

set sink_left 1e9
set sink_right -1e9
foreach iterm $free {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [location [$iterm getInst]] x y
  set sink_left [expr {min($sink_left, $x)}]
  set sink_right [expr {max($sink_right, $x)}]
}

# tap regions
set columns $::env(CLOCK_TAP_COLUMNS)
set rows $::env(CLOCK_TAP_ROWS)
set column_width [expr {($sink_right - $sink_left) / $columns}]
set row_height [expr {($band_top - $band_bottom) / $rows}]
utl::info FLW 961 [format "band %.1f to %.1f um, %d by %d tap regions of %.0f by %.0f um" \
  $band_bottom $band_top $columns $rows $column_width $row_height]

proc region {iterm} {
  lassign [pin_location $iterm] x y
  set column [expr {int(floor(($x - $::sink_left) / $::column_width))}]
  set column [expr {min(max($column, 0), $::columns - 1)}]
  set row [expr {int(floor(($y - $::band_bottom) / $::row_height))}]
  set row [expr {min(max($row, 0), $::rows - 1)}]
  return "$column $row"
}

# a pin's position: the cell's origin, or the pin itself on a macro
proc pin_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::tree_micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $::tree_micron}]]
  }
  return [location [$iterm getInst]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# cuts a set of sinks into parts of at most the given size and half-perimeter, halving along the
# longer side
proc split_group {iterms limit span} {
  if {![llength $iterms]} {
    return {}
  }
  set left 1e9
  set right -1e9
  set bottom 1e9
  set top -1e9
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set parts [expr {int(ceil(double([llength $iterms]) / $limit))}]
  if {$parts == 1 && $right - $left + $top - $bottom > $span && [llength $iterms] > 1} {
    set parts 2
  }
  if {$parts == 1} {
    return [list $iterms]
  }
  set result {}
  foreach part [split_parts $iterms $parts] {
    lappend result {*}[split_group $part $limit $span]
  }
  return $result
}

proc split_parts {iterms parts} {
  if {$parts <= 1} {
    return [list $iterms]
  }
  set points {}
  set left 1e9
  set right -1e9
  set bottom 1e9
  set top -1e9
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend points [list $x $y $iterm]
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set axis [expr {$right - $left >= $top - $bottom ? 0 : 1}]
  set sorted {}
  foreach point [lsort -real -index $axis $points] {
    lappend sorted [lindex $point 2]
  }
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [split_parts [lrange $sorted 0 $cut-1] $first] \
    [split_parts [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# groups: every group of flip-flops has one driver at its centroid, a clock gate or a matching
# buffer, so that each path from a tap passes the same cells
set group_limit $::env(CLOCK_GROUP_SIZE)
set group_span $::env(CLOCK_GROUP_SPAN_UM)
set group_minimum $::env(CLOCK_GROUP_MINIMUM)
set groups {}

set by_region {}
foreach iterm $free {
  dict lappend by_region [region $iterm] $iterm
}
dict for {key iterms} $by_region {
  foreach part [split_group $iterms $group_limit $group_span] {
    lappend groups [list free "" $key $part]
  }
}

foreach gate $gates {
  set by_region {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      dict lappend by_region [region $iterm] $iterm
    }
  }
  # a few flip-flops across a region boundary stay with the gate's largest group
  set largest ""
  dict for {key iterms} $by_region {
    if {$largest eq "" || [llength $iterms] > [llength [dict get $by_region $largest]]} {
      set largest $key
    }
  }
  dict for {key iterms} $by_region {
    if {$key ne $largest && [llength $iterms] < $group_minimum} {
      dict lappend by_region $largest {*}$iterms
      dict unset by_region $key
    }
  }
  dict for {key iterms} $by_region {
    foreach part [split_group $iterms $group_limit $group_span] {
      lappend groups [list gate $gate $key $part]
    }
  }
}

# drivers and leaves, each sized by its load so that stages of one level take about the same time
proc sized {choices load} {
  foreach {limit cell} $choices {
    if {$load <= $limit} {
      return [master $cell]
    }
  }
  return [master [lindex $choices end]]
}

# estimated leaf load in fF: the sinks' pins and a wire of the cluster's half-perimeter, or 10 um a
# sink where that is longer
proc leaf_load {iterms} {
  set pins 0.0
  set left 1e9
  set right -1e9
  set bottom 1e9
  set top -1e9
  foreach iterm $iterms {
    set pins [expr {$pins + ([[[$iterm getInst] getMaster] isBlock] ? 6.9 : 2.2)}]
    lassign [pin_location $iterm] x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set wire [expr {max($right - $left + $top - $bottom, 10.0 * [llength $iterms])}]
  return [expr {$pins + 0.173 * $wire}]
}

set leaf_limit $::env(CLOCK_LEAF_SIZE)
set leaf_span $::env(CLOCK_LEAF_SPAN_UM)
set leaves 0
set sram_buffers 0
set driver_inputs {}
set used_gates {}
set clones 0
set free_buffers 0
foreach group $groups {
  lassign $group kind gate key iterms
  set flops {}
  set srams {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend srams $iterm
    } else {
      lappend flops $iterm
    }
  }
  set clusters [split_group $flops $leaf_limit $leaf_span]
  foreach sram $srams {
    lappend clusters [list $sram]
  }
  if {$kind eq "free"} {
    set name clock_free_$free_buffers
    incr free_buffers
    set driver [odb::dbInst_create $block [sized $::env(CLOCK_MATCH_CELLS) [llength $clusters]] $name]
    set net [new_clock_net clock_group_[llength $driver_inputs]]
    [$driver findITerm X] connect $net
    set input [$driver findITerm A]
  } else {
    if {[lsearch -exact $used_gates $gate] < 0} {
      lappend used_gates $gate
      set driver $gate
      $driver swapMaster [sized $::env(CLOCK_GATE_CELLS) [llength $clusters]]
      [$driver findITerm GCLK] disconnect
    } else {
      set driver [odb::dbInst_create $block [sized $::env(CLOCK_GATE_CELLS) [llength $clusters]] \
        "[$gate getName]_clone_$clones"]
      incr clones
      foreach pin {GATE SCE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
    }
    set net [new_clock_net clock_group_[llength $driver_inputs]]
    [$driver findITerm GCLK] connect $net
    set input [$driver findITerm CLK]
  }
  lassign [centroid $iterms] x y
  place_at $driver $x $y
  foreach cluster $clusters {
    if {[[[[lindex $cluster 0] getInst] getMaster] isBlock]} {
      set name sram_clock_buffer_$sram_buffers
      incr sram_buffers
      set leaf [odb::dbInst_create $block [master $::env(CLOCK_SRAM_CELL)] $name]
    } else {
      set name clock_leaf_$leaves
      incr leaves
      set leaf [odb::dbInst_create $block [sized $::env(CLOCK_LEAF_CELLS) [leaf_load $cluster]] $name]
    }
    lassign [centroid $cluster] x y
    place_at $leaf $x $y
    [$leaf findITerm A] connect $net
    set leaf_net [new_clock_net ${name}_net]
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $cluster {
      rewire $iterm $leaf_net
    }
  }
  lappend driver_inputs $input
}
global_connect
utl::info FLW 962 "[llength $groups] groups: $free_buffers matching buffers, [llength $used_gates] gates, $clones clones, $leaves leaf buffers"

foreach gate $gates {
  if {[lsearch -exact $used_gates $gate] < 0} {
    utl::error FLW 963 "[$gate getName] drives no flip-flop"
  }
}

# distribution: the driver inputs are split by count along the longer side of their spread, the
# same number of times everywhere, so that every driver sits the same number of levels below the
# root. Each tap stands at the centroid of the drivers that it serves. Each node above stands at
# the centre of its children's bounding box, which evens out the longest branches, and is one
# buffer for each child, all on the parent's net: a single clkbuf_16 driving four branches of
# about 500 um had an output slew of 0.7 ns at ss and took 0.8 to 0.9 ns a stage (run r14a's tree
# stage), where one buffer a branch keeps the number of cells on every path and halves or better
# each stage's delay.
set tree_master [master $::env(CLOCK_TREE_CELL)]
set tap_fanout $::env(CLOCK_TAP_FANOUT)
set branching $::env(CLOCK_TREE_BRANCHING)
set depth [expr {int(ceil(log(double([llength $driver_inputs]) / $tap_fanout) / log($branching)))}]
set depth [expr {max($depth, 0)}]
set taps 0
set nodes 0

proc buffer_for {name loads x y} {
  set buffer [odb::dbInst_create $::block $::tree_master $name]
  place_at $buffer $x $y
  set net [new_clock_net ${name}_net]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $buffer
}

# estimated load in fF of one branch from a node at x, y: the child buffers' inputs and the wire
# to the farthest of them
proc branch_load {iterms x y} {
  set wire 0.0
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] child_x child_y
    set wire [expr {max($wire, abs($child_x - $x) + abs($child_y - $y))}]
  }
  return [expr {5.0 * [llength $iterms] + 0.173 * $wire}]
}

# returns the input pins that the level above drives
proc distribute {loads levels} {
  if {$levels == 0} {
    lassign [centroid $loads] x y
    set tap [buffer_for clock_tap_$::taps $loads $x $y]
    $tap swapMaster [sized $::env(CLOCK_NODE_CELLS) [leaf_load $loads]]
    incr ::taps
    return [list [$tap findITerm A]]
  }
  set children {}
  foreach part [split_parts $loads $::branching] {
    lappend children [distribute $part [expr {$levels - 1}]]
  }
  set left 1e9
  set right -1e9
  set bottom 1e9
  set top -1e9
  foreach child $children {
    foreach iterm $child {
      lassign [location [$iterm getInst]] x y
      set left [expr {min($left, $x)}]
      set right [expr {max($right, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set top [expr {max($top, $y)}]
    }
  }
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set inputs {}
  if {$levels < $::env(CLOCK_SPLIT_LEVEL)} {
    set all {}
    foreach child $children {
      lappend all {*}$child
    }
    set node [buffer_for clock_node_${levels}_$::nodes $all $x $y]
    $node swapMaster [sized $::env(CLOCK_NODE_CELLS) [leaf_load $all]]
    incr ::nodes
    return [list [$node findITerm A]]
  }
  set branch 0
  foreach child $children {
    set node [buffer_for clock_node_${levels}_${::nodes}_$branch $child $x $y]
    $node swapMaster [sized $::env(CLOCK_NODE_CELLS) [branch_load $child $x $y]]
    lappend inputs [$node findITerm A]
    incr branch
  }
  incr ::nodes
  return $inputs
}
set centre_inputs [distribute $driver_inputs $depth]
set centre [[lindex $centre_inputs 0] getInst]

# trunk from the pin, north first and then along the band, in stages of equal length
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $tree_micron}]
set pin_y [expr {max($core_bottom, [$pin_box yMax] / $tree_micron) + 2.0}]
lassign [location $centre] centre_x centre_y
set length [expr {abs($centre_y - $pin_y) + abs($centre_x - $pin_x)}]
set stages [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STAGE_UM))))}]
set step [expr {$length / $stages}]
set driven_inputs $centre_inputs
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set distance [expr {$stage * $step}]
  if {$distance <= abs($centre_y - $pin_y)} {
    set x $pin_x
    set y [expr {$pin_y + ($centre_y > $pin_y ? $distance : -$distance)}]
  } else {
    set x [expr {$pin_x + ($centre_x > $pin_x ? 1 : -1) * ($distance - abs($centre_y - $pin_y))}]
    set y $centre_y
  }
  set name [expr {$stage == 0 ? "clock_root" : "clock_trunk_$stage"}]
  set buffer [odb::dbInst_create $block $tree_master $name]
  place_at $buffer $x $y
  set net [new_clock_net ${name}_net]
  [$buffer findITerm X] connect $net
  foreach iterm $driven_inputs {
    $iterm connect $net
  }
  set driven_inputs [list [$buffer findITerm A]]
}
foreach iterm $driven_inputs {
  $iterm connect $clock_net
}
global_connect

set left_on_clock 0
foreach iterm [$clock_net getITerms] {
  incr left_on_clock
}
if {$left_on_clock != 1} {
  utl::error FLW 964 "clk has $left_on_clock loads after the tree's upper levels, not only the root buffer"
}
utl::info FLW 965 [format "trunk of %d stages over %.0f um, %d levels of distribution, %d taps" \
  $stages $length $depth $taps]

# reg_clk's own tree from its port
set ::env(CTS_ARGS) [list -clk_nets reg_clk -sink_clustering_enable \
  -sink_clustering_size $::env(CLOCK_LEAF_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -buf_list sky130_fd_sc_hd__clkbuf_16 -root_buf sky130_fd_sc_hd__$::env(CLOCK_TREE_CELL) -apply_ndr none]
