# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: met1 rails, met4 and met5 straps
# the straps run to the die edge and carry the block's supply pins on both layers, so the grid can
# be fed from above or from the side
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the core grid's met5 straps run over each macro and are joined to the met4 sides of its
# supply rings; straps of the macro grid's own would stand apart from the core grid. The core
# grid's met4 straps stop at the placement halo, where no cell needs them. With a 2 um halo a VSS
# strap ended 2.6 um above weight RAM 1's met4 pin din0[23], over its right edge, and the router
# left six met4 spacing violations at that pin (run r13a, as in run trial8).
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $srams} { lappend srams [$master getName] }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {10.0 10.0 10.0 10.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
