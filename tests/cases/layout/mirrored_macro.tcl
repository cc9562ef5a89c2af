# bank1 turned to MX faces its pins away from channel C1
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_bank1.u_sram [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
