foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_count1.u_sram [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}
