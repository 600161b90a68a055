# Repair on global-route parasitics after the edits: slew and capacitance first, then setup, then
# hold. On the ECO's first full reroute (attempt 7), repair with margins of 5% for slew and
# capacitance, none for setup and none for hold left, once extracted: slew over on 33 pins at ss
# (SRAM address inputs, and antenna diodes that the rounds after detailed routing added), 3 SRAM
# outputs over their capacitance, setup 0.12 ns worse than the global route had estimated on the
# worst path (a nand3_4 left on a 163 fF wire in the register file's read mux) and hold 0.034 ns
# short at ff. The margins below cover those differences: 20% for slew and capacitance, as the
# flow's own capacitance margin, 0.15 ns for setup and 0.05 ns for hold.
repair_design -cap_margin 20 -slew_margin 20 -verbose

# macro read-data buffers
# Repair left the read data of weight RAM 0 with 0.13 pF on the macro's pin once (attempt 9), and
# runs of the flow left 40 to 47 fF on some SRAM outputs, against 27.56 fF. An SRAM output whose
# net spans over 150 um gets a buf_8 at the pin, which legalization moves just outside the halo.
set read_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set read_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x_min $pin_x
    set x_max $pin_x
    set y_min $pin_y
    set y_max $pin_y
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
      }
    }
    if {$x_max - $x_min + $y_max - $y_min <= 150 * $micron} {
      continue
    }
    set name read_buffer_$read_buffers
    incr read_buffers
    set buffer [odb::dbInst_create $block $read_buffer_master $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_net]
    rewire $iterm $pin_net
    rewire [$buffer findITerm A] $pin_net
    rewire [$buffer findITerm X] $net
  }
}
utl::info FLW 950 "$read_buffers macro outputs buffered at the pin"
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing_helper -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05 -verbose
