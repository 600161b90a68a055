set view $::env(VIEW_FILE)
set corner $::env(VIEW_CORNER)
set failures {}

proc fail {reason} {
  lappend ::failures $reason
}

proc link_netlist {netlist} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::corner.lib
  foreach library [glob $::env(PLATFORM_DIR)/sram/*_TT_1p8V_25C.lib] {
    read_liberty $library
  }
  read_verilog $netlist
  link_design congaree_trg
}

# one line a port, because OpenROAD garbles lines of more than 4 kB
proc report_ports {names} {
  foreach name [lsort $names] {
    puts "PORT $name"
  }
}

proc has_arc {from to role} {
  return [dict exists $::arcs [list $from $to $role]]
}

proc model_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set pins [get_lib_pins -quiet congaree_trg_$::corner/congaree_trg/$pattern]
    if {[llength $pins] == 0} {
      fail "no pin $pattern"
    }
    foreach pin $pins {
      if {![$pin is_bus]} {
        lappend names [get_name $pin]
      }
    }
  }
  return $names
}

switch $::env(VIEW_KIND) {
  lef {
    # abstract on the kit's technology
    read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
    read_lef -library $view
    set master [[ord::get_db] findMaster congaree_trg]
    if {$master eq "NULL"} {
      fail "no macro congaree_trg"
    } else {
      set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
      set width [$master getWidth]
      set height [$master getHeight]
      puts "DIE [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]"
      if {[$master getType] ne "BLOCK"} {
        fail "class [$master getType], not BLOCK"
      }
      if {[llength [$master getObstructions]] == 0} {
        fail "no obstructions"
      }

      # signal pins on met1 to met4 at the edge, supplies anywhere
      set ports {}
      foreach term [$master getMTerms] {
        set name [$term getName]
        lappend ports $name
        set boxes {}
        foreach pin [$term getMPins] {
          lappend boxes {*}[$pin getGeometry]
        }
        if {[llength $boxes] == 0} {
          fail "pin $name has no shape"
          continue
        }
        if {[$term getSigType] in {POWER GROUND}} {
          continue
        }
        foreach box $boxes {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {met1 met2 met3 met4}} {
            fail "pin $name on $layer"
          }
          if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
            fail "pin $name inside the die"
          }
        }
      }
      report_ports $ports
    }
  }

  liberty {
    read_liberty $view
    set cell [sta::find_liberty_cell congaree_trg]
    if {$cell eq "NULL" || [[$cell liberty_library] name] ne "congaree_trg_$corner"} {
      fail "no cell congaree_trg in library congaree_trg_$corner"
    } else {
      set arcs {}
      foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from ne "NULL"} {
          dict set arcs [list [$from name] [[$arc_set to] name] [$arc_set role]] 1
        }
      }

      set ports {}
      set inputs {}
      set outputs {}
      foreach pin [get_lib_pins congaree_trg_$corner/congaree_trg/*] {
        if {[$pin is_bus]} {
          continue
        }
        set name [get_name $pin]
        lappend ports $name
        switch [get_property $pin direction] {
          input { lappend inputs $name }
          output { lappend outputs $name }
        }
      }
      report_ports $ports

      # functional interface
      foreach {clock patterns} {clk {hit*_valid hit*_data*} reg_clk {reg_req reg_write reg_addr* reg_wdata*}} {
        foreach name [model_pins $patterns] {
          foreach role {setup hold} {
            if {![has_arc $clock $name $role]} {
              fail "no $role arc from $clock to $name"
            }
          }
        }
      }
      foreach {clock patterns} {clk {track_valid track_word*} reg_clk {reg_ack reg_rdata*}} {
        foreach name [model_pins $patterns] {
          # bit 43 of the track word is a constant 0 (specification, Track word), so it has no arc
          if {$name ne "track_word\[43\]" && ![has_arc $clock $name "Reg Clk to Q"]} {
            fail "no clock-to-output arc from $clock to $name"
          }
        }
      }

      # every other port timed against some clock, except test_mode and scan_en, which the
      # functional mode holds at 0 (make views-mode fails a model with arcs on them)
      foreach name $inputs {
        if {$name in {clk reg_clk VDD VSS test_mode scan_en}} {
          continue
        }
        if {![has_arc clk $name setup] && ![has_arc reg_clk $name setup]} {
          fail "input $name has no setup arc"
        }
      }
      foreach name $outputs {
        if {$name ne "track_word\[43\]" && ![has_arc clk $name "Reg Clk to Q"] && ![has_arc reg_clk $name "Reg Clk to Q"]} {
          fail "output $name has no clock-to-output arc"
        }
      }
    }
  }

  netlist {
    link_netlist $view
    set ports {}
    foreach port [get_ports *] {
      lappend ports [get_name $port]
    }
    report_ports $ports
    puts "INSTANCES [llength [get_cells -hierarchical *]]"
    set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
    if {[llength $macros] != 7} {
      fail "[llength $macros] SRAM macros, not 7"
    }
  }

  spef {
    link_netlist $::env(VIEW_NETLIST)
    read_spef $view

    # Outputs without a load (clock-tree dummy loads, unused tie outputs) get no parasitics
    # from the reader. Every other driver must be annotated.
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unloaded 0
    foreach line [split $annotation "\n"] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        continue
      }
      set pin [get_pins -quiet $line]
      if {[llength $pin] != 1} {
        fail "unparsed annotation line '$line'"
        continue
      }
      set net [$pin net]
      if {$net eq "NULL" || ([llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
        incr unloaded
      } else {
        fail "driver $line not annotated"
      }
    }
    puts "UNLOADED DRIVERS $unloaded"
  }

  sdc {
    link_netlist $::env(VIEW_NETLIST)
    read_sdc $view
    foreach clock {clk reg_clk} {
      if {[llength [get_clocks -quiet $clock]] == 0} {
        fail "no clock $clock"
      }
    }

    # port budgets resolved onto this netlist
    foreach port {hit0_valid hit4_data[63] reg_req} {
      if {[llength [find_timing_paths -from [get_ports $port] -path_delay min_max]] < 2} {
        fail "no setup and hold path from $port"
      }
    }
    foreach port {track_valid track_word[0] reg_ack} {
      if {[llength [find_timing_paths -to [get_ports $port] -path_delay min_max]] < 2} {
        fail "no setup and hold path to $port"
      }
    }
  }

  default {
    fail "no reading for view kind $::env(VIEW_KIND)"
  }
}

if {[llength $failures] == 0} {
  puts "READ PASS"
} else {
  set reason [join [lrange $failures 0 2] "; "]
  if {[llength $failures] > 3} {
    append reason " and [expr {[llength $failures] - 3}] more"
  }
  puts "READ FAIL $reason"
}
