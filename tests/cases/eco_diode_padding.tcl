# A diode placed against a conb_1, as repair_antennas can place one, must fail the padded placement
# check, and the repair's legalization of new diodes (flow/eco.tcl) must then clear it.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
source [file dirname [info script]]/../../flow/tie_padding.tcl

set tie {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set tie $inst
    break
  }
}
if {$tie eq ""} {
  error "no conb_1 in $::env(PLACED_ODB)"
}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode [odb::dbInst_create $block $diode_master eco_test_diode]
set box [$tie getBBox]
$diode setOrient [$tie getOrient]
$diode setLocation [$box xMax] [$box yMin]
$diode setPlacementStatus PLACED

if {![catch {check_placement} message]} {
  error "a diode against a conb_1 passed the padded placement check"
}
puts "EXPECTED: $message"

set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $diode && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "ECO DIODE PADDING PASS: diode moved from [$box xMax] to [lindex [$diode getLocation] 0]"
