# regions from north to south: north channel, north macro row (LR tables 0 to 3), middle band,
# south macro row (LR table 4, the south gap, weight RAMs 0 and 1) and south channel
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]

set channel 100.0
set macro_gap 60.0
set halo 10.0

set table_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set weight_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set table_width [expr {[$table_master getWidth] / $micron}]
set table_height [expr {[$table_master getHeight] / $micron}]
set weight_width [expr {[$weight_master getWidth] / $micron}]
set weight_height [expr {[$weight_master getHeight] / $micron}]

# Each SRAM top edge lies 0.6 um above a multiple of the 6.9 um gcell grid, so that the macro's
# obstructions leave the gcell row of its top-edge pins open upward and the global router does not
# detour those nets along the edge (run trial8, runs/closure.rst); every macro is moved toward the
# middle band until its top edge does
proc aligned_top {top direction} {
  set steps [expr {($top - 0.6) / 6.9}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {$steps * 6.9 + 0.6}]
}

set north_top [aligned_top [expr {$core_top - $channel}] down]
set north_bottom [expr {$north_top - $table_height}]
set table4_bottom [expr {[aligned_top [expr {$core_bottom + $channel + $table_height}] up] - $table_height}]
set weight_bottom [expr {[aligned_top [expr {$core_bottom + $channel + $weight_height}] up] - $weight_height}]
set south_top [expr {max($table4_bottom + $table_height, $weight_bottom + $weight_height)}]

# north row from the west, south row with table 4 at the west and the weight RAMs at the east
set weight1_left [expr {$core_right - $weight_width}]
set weight0_left [expr {$weight1_left - $macro_gap - $weight_width}]
set gap_left [expr {$core_left + $table_width + $halo}]
set gap_right [expr {$weight0_left - $halo}]
