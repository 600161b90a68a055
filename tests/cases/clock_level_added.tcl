# a copy of a database with the tree's cells in front of one leaf doubled: one leaf buffer gets a
# buffer of the same master ahead of it, so its flip-flops sit one level deeper than the rest
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set leaf [$block findInst clock_leaf_0]
set input [$leaf findITerm A]
set feed [$input getNet]
set extra [odb::dbInst_create $block [$leaf getMaster] clock_leaf_0_extra]
$extra setLocation {*}[$leaf getLocation]
$extra setPlacementStatus PLACED
set net [odb::dbNet_create $block clock_leaf_0_extra_net]
$net setSigType CLOCK
[$extra findITerm A] connect $feed
[$extra findITerm X] connect $net
$input disconnect
$input connect $net
write_db $::env(BAD_ODB)
