# SRAM pin buffers
# The kit's SRAM inputs carry an antenna gate area of 0.06 um2, so a long wire into one took a
# string of diodes from antenna repair (55 on the net into LR table 4's addr0[1], which then drove
# 288 fF at ss and slewed 2.9 ns at the pin). Each input of a macro gets a buffer of its own beside
# the pin, so the long wire ends on a standard cell. With SRAM_OUTPUT_BUFFERS set, each read-data
# output also drives a buffer beside the pin, so the macro's 27.56 fF output limit holds however the
# router reaches the first flip-flop. The buffers stand outside the halo, legalized at once.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set input_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set output_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set with_outputs [expr {[info exists ::env(SRAM_OUTPUT_BUFFERS)] && $::env(SRAM_OUTPUT_BUFFERS)}]
set offset [expr {14 * $micron}]

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set inputs 0
set outputs 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[regexp {^clk[01]$} $pin] || [driven_by_tie $net]} {
      continue
    }
    set output [$iterm isOutputSignal]
    if {$output && (!$with_outputs || [llength [$net getITerms]] < 2)} {
      continue
    }
    if {!$output && ![$iterm isInputSignal]} {
      continue
    }
    # beside the pin, outside the macro's edge nearest to it
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [list [list [expr {$x - [$box xMin]}] left] [list [expr {[$box xMax] - $x}] right] \
      [list [expr {$y - [$box yMin]}] bottom] [list [expr {[$box yMax] - $y}] top]]
    switch [lindex [lsort -integer -index 0 $gaps] 0 1] {
      left {set x [expr {[$box xMin] - $offset}]}
      right {set x [expr {[$box xMax] + $offset / 2}]}
      bottom {set y [expr {[$box yMin] - $offset}]}
      top {set y [expr {[$box yMax] + $offset / 2}]}
    }
    set name sram_pin_buffer_[expr {$inputs + $outputs}]
    set buffer [odb::dbInst_create $block [expr {$output ? $output_master : $input_master}] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set short [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $short
    if {$output} {
      [$buffer findITerm A] connect $short
      [$buffer findITerm X] connect $net
      incr outputs
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $short
      incr inputs
    }
  }
}
global_connect
detailed_placement
utl::info FLW 960 "$inputs SRAM inputs and $outputs SRAM outputs buffered beside their pins"
