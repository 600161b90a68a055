source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# parasitics
# The kit's extraction rules, maximum for the slow corner and minimum for the fast one, as sign-off
# takes them. Extraction drops the detailed router's patches from the database, so it runs in a
# session of its own on the written database, and the SPEF files are read back by corner.
proc extract_corners {odb stem} {
  exec env EXTRACT_ODB=$odb EXTRACT_STEM=$stem openroad -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/extract_corners.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
file mkdir $::env(RESULTS_DIR)
extract_corners $::env(ECO_SOURCE) $::env(RESULTS_DIR)/5_eco_before

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 934 [format "%s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_slack before

# SRAM clock feeds
# A port whose read paths miss setup by more than 0.15 ns has its clock buffer fed from the register tree net that puts
# the macro 0.35 ns ahead of the latest flip-flop capturing its read data, inside the 0.5 ns that
# the kit's SRAM model allows. Its earliest capture flip-flops (the lookup code fields behind their
# own gate) sit up to 1 ns ahead of the latest (the register file read data), so the half-cycle
# paths gain what the lead gains.
proc tree_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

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

set target_lead 0.35
set refed {}
foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} {
    continue
  }
  set input [$buffer findITerm A]
  set output_net [[$buffer findITerm X] getNet]
  set sram_pin ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      set sram_pin $iterm
    }
  }
  set port [string index [[$sram_pin getMTerm] getName] end]
  set outputs [get_pins "[[$sram_pin getInst] getName]/dout$port*"]
  set latest ""
  set worst ""
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    set slack [get_property $endpoint slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    foreach pin [get_pins -of_objects [$endpoint instance]] {
      if {[get_property $pin is_register_clock]} {
        set arrival [rise_arrival $pin]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
          set latest $arrival
        }
      }
    }
  }
  if {$worst eq "" || $worst >= -0.15 || $latest eq ""} {
    continue
  }

  set feed [$input getNet]
  set delay [expr {[rise_arrival [sta_pin $sram_pin]] - [rise_arrival [sta_pin [$feed getFirstOutput]]]}]
  lassign [$buffer getLocation] x y
  set best ""
  foreach net [register_tree [$block findNet clk]] {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > 1000 * [$block getDbUnitsPerMicron]} {
      continue
    }
    set arrival [rise_arrival [sta_pin [$net getFirstOutput]]]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($latest - $arrival - $delay - $target_lead)}]
    if {$best eq "" || $miss < [lindex $best 0] - 0.02 || ($miss < [lindex $best 0] + 0.02 && $distance < [lindex $best 2])} {
      set best [list $miss $net $distance]
    }
  }
  if {$best eq "" || [lindex $best 1] eq $feed} {
    continue
  }
  set net [lindex $best 1]
  $input disconnect
  $input connect $net
  lappend refed $feed $net
  utl::info FLW 936 [format "%s/%s (worst read slack %.3f ns) fed from %s instead of %s" \
    [[$sram_pin getInst] getName] [[$sram_pin getMTerm] getName] $worst [$net getName] [$feed getName]]
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Cells that kept their master and place are locked while the new and resized ones are legalized,
# so that only those move.
# The new and resized cells keep a site free on each side, because a cell abutting a routed
# flip-flop left the router no access point on its pins (DRT-1231).
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend placed $name
  }
}
source $::env(FLOW_DIR)/tie_padding.tcl
set_placement_padding -instances [get_cells -quiet $placed] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells -quiet $placed] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 938 "[llength $placed] new or resized cells legalized"

# nets whose pins were added, resized or moved lose their wires and are routed again
set touched {}
foreach net $refed {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 935 "[dict size $touched] nets to route again after the repair"

# Should the router still find a pin without access, every net on the cells within 10 um of a
# new or moved cell loses its wires too, and the route is run once more.
proc route_eco {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[dict size $touched] && [catch route_eco message]} {
  utl::warn FLW 939 "detailed route stopped ($message), routing the neighbourhood again"
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach name $placed {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  global_route -start_incremental
  set nearby 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr nearby
          }
        }
        break
      }
    }
  }
  global_route -end_incremental
  utl::info FLW 940 "$nearby more nets to route again"
  route_eco
}
if {[dict size $touched]} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 1
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
extract_corners $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco_after
report_slack after
