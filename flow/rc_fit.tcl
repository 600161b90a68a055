set step $::env(RC_FIT_STEP)
set out $::env(RC_FIT_OUT)

# slow corner, the database and the functional constraints of the built tree
foreach library $::env(RC_FIT_LIBERTY) {
  read_liberty $library
}
read_db $::env(RC_FIT_ODB)
set ::clock_tree_built 1
read_sdc $::env(RC_FIT_SDC)
set_propagated_clock [all_clocks]

# the table is written in the units of the first library
if {[sta::unit_scale_abbreviation resistance] ne "k" || [sta::unit_scale_abbreviation capacitance] ne "p"} {
  puts "rc_fit: expected kohm and pF as library units"
  exit 1
}

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RC_FIT_RULES)
  write_spef $out/routed.spef
  read_spef $out/routed.spef

  # per net: extracted wire R (ohm) and C (F)
  set channel [open $out/nets.csv w]
  puts $channel "net,type,resistance,capacitance"
  set scene [sta::cmd_scene]
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    set type [string tolower [$db_net getSigType]]
    if {$type ni {signal clock} || [$db_net getWire] eq "NULL"} {
      continue
    }
    puts $channel [join [list [get_full_name $net] $type \
      [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance $scene max]] ,]
  }
  close $channel

  report_checks -path_delay max -group_path_count $::env(RC_FIT_PATHS) -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack -format json > $out/routed_paths.json
} elseif {$step eq "lengths"} {
  if {![grt::have_routes]} {
    puts "rc_fit: $::env(RC_FIT_ODB) holds no global routes"
    exit 1
  }

  # per net: global-routed length (um) or via count per layer, pin wires included
  set tech [ord::get_db_tech]
  set header {net type}
  foreach layer [$tech getLayers] {
    lappend header [$layer getName]
  }
  set channel [open $out/lengths.csv w]
  puts $channel [join $header ,]
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    set type [string tolower [$db_net getSigType]]
    if {$type ni {signal clock}} {
      continue
    }
    set row [list [get_full_name $net] $type]
    foreach layer [$tech getLayers] amount [grt::route_layer_lengths $db_net] {
      if {[$layer getType] eq "ROUTING"} {
        lappend row [ord::dbu_to_microns $amount]
      } else {
        lappend row $amount
      }
    }
    puts $channel [join $row ,]
  }
  close $channel
} elseif {$step eq "estimate"} {
  if {![grt::have_routes]} {
    puts "rc_fit: $::env(RC_FIT_ODB) holds no global routes"
    exit 1
  }
  set fitted_table $::env(RC_FIT_FITTED)
  source $::env(RC_FIT_TABLE)
  estimate_parasitics -global_routing

  # the same startpoint and endpoint as on the routed database
  set source [open $::env(RC_FIT_PATHS)]
  set pairs [split [string trim [read $source]] \n]
  close $source
  set report $out/estimated_paths.json
  close [open $report w]
  foreach pair $pairs {
    lassign [split $pair \t] startpoint endpoint
    set from [get_pins -quiet $startpoint]
    if {![llength $from]} {
      set from [get_ports -quiet $startpoint]
    }
    set to [get_pins -quiet $endpoint]
    if {![llength $to]} {
      set to [get_ports -quiet $endpoint]
    }
    if {![llength $from] || ![llength $to]} {
      puts "rc_fit: $startpoint or $endpoint not found"
      continue
    }
    report_checks -path_delay max -from $from -to $to -format json >> $report
  }
} else {
  puts "rc_fit: unknown step $step"
  exit 1
}
