set block [ord::get_db_block]

# cell levels from the root to every flip-flop and SRAM clock pin of clk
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
    } else {
      dict incr counts $level
    }
  }
}
utl::info FLW 967 "clk sinks by cell levels below the pin: $counts"
if {[dict size $counts] != 1} {
  utl::error FLW 968 "clk sinks sit at different cell levels: $counts"
}

# port budgets follow the built tree, so the constraints are read again once it stands and the
# design is repaired against them
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_min_period
set ::env(SETUP_SLACK_MARGIN) $::env(STAGE_MARGIN_CTS)
repair_timing_helper
detailed_placement
estimate_parasitics -placement
