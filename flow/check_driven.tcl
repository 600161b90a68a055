# Every signal net inside the block whose loads have no driver stops the run. Antenna diodes are
# not loads, and nets on block terminals are driven from outside.
proc check_driven {} {
  set driverless {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driven 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      } elseif {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {!$driven && $loads} {
      lappend driverless [$net getName]
    }
  }

  if {[llength $driverless]} {
    utl::error FLW 946 "[llength $driverless] nets without a driver: [lrange $driverless 0 9]"
  }
  utl::info FLW 944 "every net with a load has a driver"
}
