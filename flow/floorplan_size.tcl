# die and core from the synthesized netlist: standard cells and macros together fill
# STARTING_UTILIZATION of the core, the die is DIE_ASPECT_RATIO times as wide as it is high,
# and the core lies CORE_MARGIN inside it
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization $::env(STARTING_UTILIZATION)
set ratio $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# (ratio * height - 2 * margin) * (height - 2 * margin) = core_area, solved for the die height
set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]

# a height in whole 0.1 um keeps both sides on the 5 nm grid
set height [expr {ceil($height * 10.0) / 10.0}]
set derived_height $height

# The outline is frozen with the RTL of release 1.1, which the parent has placed against. A later
# netlist keeps it while its utilization still rounds to the target: release 1.2's flag logic
# added 210 um2 of cells, which the rule above turns into a die 0.13 by 0.1 um larger (run r15a).
if {[info exists ::env(FROZEN_DIE_HEIGHT)]} {
  set height $::env(FROZEN_DIE_HEIGHT)
  set frozen_core [expr {($ratio * $height - 2.0 * $margin) * ($height - 2.0 * $margin)}]
  set frozen_utilization [expr {($cell_area + $macro_area) / $frozen_core}]
  if {abs($frozen_utilization - $utilization) > 0.0005} {
    error [format "utilization %.4f at the frozen die height %.1f um is off the target %.2f" \
      $frozen_utilization $height $utilization]
  }
}
set width [expr {$ratio * $height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [format "standard cells  %12.1f um2" $cell_area]
puts $report [format "macros          %12.1f um2" $macro_area]
puts $report [format "core target     %12.1f um2 at %.2f" $core_area $utilization]
puts $report [format "derived height  %.1f um" $derived_height]
puts $report [format "die             %.3f x %.3f um" $width $height]
puts $report [format "core            %.3f x %.3f um" [expr {$width - 2 * $margin}] [expr {$height - 2 * $margin}]]
close $report
puts "floorplan_size: die $::env(DIE_AREA), core $::env(CORE_AREA)"
