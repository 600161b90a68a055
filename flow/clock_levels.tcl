set block [ord::get_db_block]

# cell levels from the root to every flip-flop of clk; an SRAM clock pin can sit deeper, behind
# the stages of its lead trim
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
    } elseif {![[$inst getMaster] isBlock]} {
      dict incr counts $level
    }
  }
}
utl::info FLW 967 "clk flip-flops by cell levels below the pin: $counts"
if {[dict size $counts] != 1} {
  utl::error FLW 968 "clk flip-flops sit at different cell levels: $counts"
}
