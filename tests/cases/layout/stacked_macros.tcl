set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_count0.u_sram [$inst getName]]} { set below $inst }
  if {[string match *u_count1.u_sram [$inst getName]]} { set above $inst }
}
$above setPlacementStatus PLACED
$above setLocation {*}[$below getLocation]
$above setPlacementStatus FIRM
