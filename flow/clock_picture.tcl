# Clock nets of clk over the placement, as lines from each clock cell to its loads, for the picture
# drawn by flow/clock_picture.py. Reads CLOCK_PICTURE_ODB and writes CLOCK_PICTURE_OUT:
#   die X0 Y0 X1 Y1
#   macro X0 Y0 X1 Y1
#   edge LEVEL X0 Y0 X1 Y1     (driver to load, LEVEL counted in cells from the clk pin, from 0)
#   sink X Y                   (a flip-flop or SRAM clock pin)
# all in micrometres.
read_db $::env(CLOCK_PICTURE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_PICTURE_OUT) w]

proc um {value} {
  global micron
  return [format %.2f [expr {double($value) / $micron}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

# walk the clock tree from the clk port through buffers, inverters and clock gates
set bterm [$block findBTerm clk]
if {$bterm eq "NULL"} {
  utl::error FLW 971 "no clk port in the database"
}
set pin_box [$bterm getBBox]
set start [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set queue [list [list [$bterm getNet] $start 0]]
set edges 0
set sinks 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net from level
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # antenna diodes on a routed clock net are loads, not sinks
    if {[string match *__diode_* $master]} {
      continue
    }
    # an SRAM is drawn to its clock pin, other cells to their centre
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$iterm getBBox]
      set to [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } else {
      set to [centre $inst]
    }
    puts $out "edge $level [join $from { }] [join $to { }]"
    incr edges
    if {[regexp {clkbuf|clkinv|sdlclkp|dlclkp|__buf_|__inv_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $to [expr {$level + 1}]]
        }
      }
    } else {
      puts $out "sink [join $to { }]"
      incr sinks
    }
  }
}
close $out
if {$sinks == 0} {
  utl::error FLW 972 "no clock sink found below the clk port"
}
utl::info FLW 973 "clock picture: $edges edges, $sinks sinks"
