# port slack at one corner, against the budgets in the functional constraints
foreach library $::env(PORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(PORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

proc worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format %.3f $worst]
}

set groups {
  hit_in {-from} {hit*}
  track_out {-to} {track_valid track_word*}
  track_flag {-to} {track_word[43]}
  register_in {-from} {reg_req reg_write reg_addr* reg_wdata*}
  register_out {-to} {reg_ack reg_rdata*}
}
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  puts "PORT_SLACK $group setup [worst max $direction $ports] hold [worst min $direction $ports]"
}

# the worst input path at this corner
set path [lindex [find_timing_paths -path_delay max -from [get_ports {hit* reg_req reg_write reg_addr* reg_wdata*}] -group_path_count 1] 0]
if {$path ne ""} {
  puts "WORST_INPUT [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]"
}
puts "PORT_SLACK_DONE"
