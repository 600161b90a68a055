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

# repair
# Repair works on the extracted parasitics, and the resizer estimates only the nets it changes,
# on placement wires. Without a source it fell back on wire load models (EST-0027) and saw no
# setup miss; with placement estimates made before the SPEF was read it stopped (EST-0104); and
# a full global route for its estimates gave every net new guides, so the detailed router took up
# the whole block (37,028 violations in its first pass).
est::set_parasitics_src placement
remove_fillers
global_route -start_incremental
# The flow before this stage has repaired with its own margins, so this one takes only what
# extraction shows: design misses without margin, setup within 30 ps and hold within 20 ps.
repair_design -verbose
repair_timing -setup -setup_margin 0.03 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.02 -verbose
source $::env(FLOW_DIR)/check_driven.tcl
check_driven

# legalize
# Only new and resized cells move: the others are locked around the legalization, so that the
# edit stays small.
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend placed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_DIR)/tie_padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 938 "[llength $placed] new or resized cells legalized"

# nets whose pins were added, resized, moved or rewired lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
# Nets that still break an antenna rule lose their wires too. In run r15b net7335 kept a met1 run
# at _217_/A with a side-area ratio of 1990 against 400, away from its 28 diodes, and repair after
# the route stage gave up on it because the net already had diodes (GRT-0243). Routed again, the
# net takes new wires, and the antenna rounds below add diodes where they are still needed.
set antenna_report $::env(REPORTS_DIR)/5_eco_antennas_before.log
check_antennas -report_file $antenna_report
set antenna_nets 0
set net_name ""
set report [open $antenna_report]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
    set net_name $name
  } elseif {[string match *VIOLATED* $line] && $net_name ne "" && ![dict exists $touched $net_name]} {
    dict set touched $net_name 1
    incr antenna_nets
  }
}
close $report
utl::info FLW 941 "$antenna_nets nets that break an antenna rule are routed again"

proc unroute {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
unroute [dict keys $touched]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
utl::info FLW 935 "[dict size $touched] nets to route again"

# detailed route
# The router can stop with DRT-1231 on pins of cells that no edit touched, since a new session
# computes every pin's access again (run trial9: u_frame_input0/beat0[22]'s RESET_B with no edit at
# all; the cause is not known, see runs/closure.rst). The nets on those pins lose their wires too,
# and the route runs again. With no net to route, the stage does not route: the routed wires stand.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_log $::env(REPORTS_DIR)/5_eco_route.log
proc route_eco {} {
  set command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$::route_args]
  if {[catch {tee -file $::route_log $command} message]} {
    utl::warn FLW 954 "detailed route: $message"
    return 1
  }
  return 0
}
set route_needed [expr {[dict size $touched] > 0}]
if {!$route_needed} {
  utl::info FLW 936 "no net lost its wires: detailed routing skipped"
}
for {set attempt 0} {$route_needed && [route_eco]} {incr attempt} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $route_log]]
  set nets {}
  foreach {match pin} $pins {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {![llength $nets] || $attempt >= 3} {
    utl::error FLW 939 "detailed route stopped, see $route_log"
  }
  utl::warn FLW 940 "detailed route found no access on [llength $nets] pins, their nets are routed again: [lrange $nets 0 9]"
  global_route -start_incremental
  unroute $nets
  global_route -end_incremental
}
# repair_antennas places its diodes without the conb_1 padding. In run r17a the final placement
# check failed on one padding (DPL-0033) after two rounds had added 77 diodes, so each round's
# diodes are legalized with every other cell locked before they are routed.
for {set round 0} {$route_needed && $round < 3 && [check_antennas]} {incr round} {
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  repair_antennas
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[route_eco]} {
    utl::error FLW 951 "detailed route stopped after antenna repair, see $route_log"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 952 "the ECO left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
extract_corners $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco_after
report_slack after
