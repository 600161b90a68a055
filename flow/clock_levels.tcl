set block [ord::get_db_block]

# cell levels from the root to every flip-flop of clk; an SRAM clock pin can sit deeper, behind
# the stages of its lead trim, and antenna diodes are left out
set counts {}
set nets [list [list [[[$block findInst clock_root] findITerm X] getNet] 1]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net level
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__clkbuf_* $master] || [string match *__sdlclkp_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      # an antenna diode on a clock net is no sink: after antenna repair 251 diodes sat on the
      # nets of levels 2 to 7 of run r15a and were counted as flip-flops
      continue
    } elseif {![[$inst getMaster] isBlock]} {
      dict incr counts $level
    }
  }
}
utl::info FLW 967 "clk flip-flops by cell levels below the pin: $counts"
if {[dict size $counts] != 1} {
  utl::error FLW 968 "clk flip-flops sit at different cell levels: $counts"
}
