# a routed design, which passes the driver check as built and must stop it with FLW-0946 once the
# output of the first buffer by name that drives cells inside the block is disconnected
read_db $::env(DRIVEN_ODB)
source [file join [file dirname [info script]] .. .. flow check_driven.tcl]
set block [ord::get_db_block]

check_driven

# buffers with loads inside the block
set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__buf_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$inst getName]
      break
    }
  }
}
if {![llength $buffers]} {
  utl::error FLW 949 "no buffer with loads inside the block"
}

set output [[$block findInst [lindex [lsort $buffers] 0]] findITerm X]
puts "disconnecting [lindex [lsort $buffers] 0]/X from [[$output getNet] getName]"
$output disconnect
check_driven
