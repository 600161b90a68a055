source $::env(FLOW_DIR)/tie_padding.tcl

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked two SRAMs 0.56 and 1.07 ns ahead
# of the flip-flops that capture their read data. Their clock pins are taken off the net here, and
# flow/post_cts.tcl feeds each from the register tree through a buffer of its own.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1}} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net for the tree"

source $::env(FLOW_DIR)/sram_pin_buffers.tcl
