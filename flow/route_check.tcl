source $::env(SCRIPTS_DIR)/util.tcl
set out_dir $::env(ROUTE_CHECK_DIR)
file mkdir $out_dir

proc finish {reasons} {
  if {[llength $reasons]} {
    puts "ROUTE CHECK FAIL: [join $reasons {, }]"
    exit 1
  }
  puts "ROUTE CHECK PASS"
  exit 0
}

# database and libraries
set odb_file $::env(ROUTE_CHECK_ODB)
if {![file readable $odb_file]} {
  finish [list "no database at $odb_file"]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]

# routing layers as the floorplan sets them
source $::env(FASTROUTE_TCL)
set tech [ord::get_db_tech]
puts [format "route_check layers: signals %s to %s, clocks %s to %s" \
  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
  [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]]

# wire of a net as a sorted list of vias and metal rectangles
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $::paths begin $wire
  while {[$::paths getNextPath $::path]} {
    while {[$::paths getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}$box]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return [lsort $shapes]
}

# record
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [wire_shapes $net]
  }
}
puts "route_check recorded: [dict size $before] signal and clock nets"

# Filler cells are taken out, as before every route in the flow, because the flow's own route and
# the repair on the routed database both route without them. Metal fill stays: the router reads
# no fill shapes from the database.
remove_fillers
puts "route_check metal fill shapes kept: [llength [$block getFills]]"

# detailed route with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_log [file join $out_dir route.log]
set stopped [catch {tee -file $route_log \
  [list detailed_route -output_drc [file join $out_dir drc.rpt] -verbose 1 {*}$route_args]} message]

# violations left by the last pass, and the error that stopped the router
set violations ""
set progress ""
set route_error [string trim $message]
set log [open $route_log]
foreach line [split [read $log] \n] {
  regexp {Number of violations = (\d+)} $line -> violations
  regexp {Completing \d+% with (\d+) violations} $line -> progress
  if {$stopped && [string match {\[ERROR *} $line]} {
    set route_error $line
  }
}
close $log
if {$stopped} {
  puts "route_check detailed route stopped: $route_error"
}

# compare
set changed {}
set changed_clocks 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name]} {
    continue
  }
  set recorded [dict get $before $name]
  set shapes [wire_shapes $net]
  if {$shapes ne $recorded} {
    lappend changed $name
    if {[$net getSigType] eq "CLOCK"} {
      incr changed_clocks
    }
  }
}
set changed_file [open [file join $out_dir changed_nets.txt] w]
puts -nonewline $changed_file [join $changed \n]
close $changed_file

puts "route_check nets compared: [dict size $before]"
puts "route_check nets changed: [llength $changed] ($changed_clocks clock nets)"
if {[llength $changed]} {
  puts "route_check first changed: [lrange $changed 0 19]"
}
if {$violations ne ""} {
  puts "route_check violations: $violations"
} else {
  puts "route_check violations: no final count ([expr {$progress eq "" ? "none" : $progress}] in the last progress line)"
}

set reasons {}
if {$stopped} {
  lappend reasons "detailed route stopped with $route_error"
} elseif {$violations eq ""} {
  lappend reasons "no violation count in $route_log"
} elseif {$violations > 0} {
  lappend reasons "$violations violations after the route"
}
if {[llength $changed]} {
  lappend reasons "[llength $changed] of [dict size $before] nets changed their wire"
}
finish $reasons
