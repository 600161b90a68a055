source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
# the flow's banned cells stay banned (set once the database is read, since it names library cells of a linked design): without this, repair took sky130_fd_sc_hd__probec_p_8 as a
# buffer, whose met5 probe pad left its supply pin off the grid (PSM-0069 in the final report)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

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
# ECO_SPEF_STEM names SPEF files already extracted from the same database, for a trial of the edits
if {[info exists ::env(ECO_SPEF_STEM)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_STEM)_$corner.spef
  }
} else {
  extract_corners $::env(ECO_SOURCE) $::env(RESULTS_DIR)/5_eco_before
}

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

# cells as routed, to tell the new, resized and moved ones at the end
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# nets whose pins change without a change of cell
set rewired {}
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::rewired [$old getName] 1
  }
  $iterm disconnect
  $iterm connect $net
  dict set ::rewired [$net getName] 1
}

proc tree_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}
proc clock_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}
proc diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

# nets below the root that only tree buffers reach, with no clock gate on the way; the SRAM clock
# buffers and their feeds are no part of it
proc register_tree {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [tree_buffer $inst] && ![string match sram_clock_* [$inst getName]]} {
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

# The input pin that a branch is fed at: the tree builder's delay buffers ahead of a gate, and an
# SRAM feed buffer, count as part of the branch.
proc branch_head {iterm} {
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {delaybuf_\d+_|^sram_clock_feed_} [[$driver getInst] getName]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# nets below an input pin, through buffers and gates
proc downstream {iterm} {
  set found {}
  set nets [list [[[$iterm getInst] getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ([tree_buffer $inst] || [clock_gate $inst])} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# the register tree net within reach whose arrival at the driver's output, plus the branch's own
# delay, comes closest to the target; among those within 20 ps, the nearest. Nets below the head,
# the delay chains ahead of gates and nets more than 50 ps ahead of the target are left out, the
# last so that no port leads its capture flip-flops by over 0.45 ns.
proc choose_feed {head inst target delay reach} {
  set best ""
  set below [downstream $head]
  foreach net [register_tree [$::block findNet clk]] {
    set driver [$net getFirstOutput]
    if {[dict exists $below [$net getName]] || [string match *delaybuf_* [[$driver getInst] getName]]} {
      continue
    }
    set far [distance [$driver getInst] $inst]
    if {$far > $reach} {
      continue
    }
    set arrival [rise_arrival [sta_pin $driver]]
    if {$arrival eq ""} {
      continue
    }
    if {$arrival + $delay < $target - 0.05} {
      continue
    }
    set miss [expr {abs($arrival + $delay - $target)}]
    if {$best eq "" || $miss < [lindex $best 0] - 0.02 || ($miss < [lindex $best 0] + 0.02 && $far < [lindex $best 2])} {
      set best [list $miss $net $far [expr {$arrival + $delay - $target}]]
    }
  }
  return $best
}


# Edits
# The clock and port edits are chosen on the extracted timing of the routed database
# (flow/eco_edits.tcl). New cells are then legalized with every unchanged cell locked.
remove_fillers
source $::env(FLOW_DIR)/eco_edits.tcl
source $::env(FLOW_DIR)/tie_padding.tcl

# no edit may leave a load without a driver
set driverless {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driven 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[$iterm isInputSignal] && ![diode [$iterm getInst]]} {
      incr loads
    }
  }
  if {!$driven && $loads} {
    lappend driverless [$net getName]
  }
}
if {[llength $driverless]} {
  utl::error FLW 946 "[llength $driverless] nets without a driver after the edits: [lrange $driverless 0 9]"
}

# New and resized cells get two free sites on either side, and every cell may move to make room,
# since every signal wire is routed again below. With the unchanged cells locked (attempt 9), a
# buffer that repair put at the pin of weight RAM 0 found no free site nearby and landed so far away
# that the macro's output saw 0.13 pF, and the read path missed setup by 0.75 ns.
proc legalize {} {
  set placed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
      lappend placed $name
    }
  }
  if {[llength $placed]} {
    set_placement_padding -instances [get_cells -quiet $placed] -left 2 -right 2
    detailed_placement
    set_placement_padding -instances [get_cells -quiet $placed] -left 0 -right 0
  }
  utl::info FLW 938 "[llength $placed] new or resized cells legalized"
}
legalize

# Routing again
# Detailed routing on the routed database found no access point on three reset pins of cells that
# no edit had touched (DRT-1231), whichever nets were rerouted. So every signal wire is taken up,
# and the block is routed again from pin access on, with the flow's settings: global route with
# its layer adjustments, timing repair on global-route parasitics, antenna repair, detailed route.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 935 "$unrouted nets to route again"
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
source $::env(FLOW_DIR)/pre_global_route.tcl
set grt_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt {*}$grt_args
estimate_parasitics -global_routing
report_slack "after the edits, at global route"

# Repair on global-route parasitics (flow/eco_repair.tcl), each step legalized and its nets routed
# globally again, as the flow does after global route
source $::env(FLOW_DIR)/eco_repair.tcl
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "after the repair, at global route"
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout}
source $::env(FLOW_DIR)/post_global_route.tcl
if {[info exists ::env(ECO_STOP_AT_GLOBAL_ROUTE)]} {
  write_db $::env(RESULTS_DIR)/5_eco_grt.odb
  exit
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
proc route_eco {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$::route_args
}
route_eco
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_eco
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 939 "the ECO left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
extract_corners $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco_after
report_slack after
