# a flop dropped against count1's pin edge, inside its keep-out
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_count1.u_sram [$inst getName]]} { set sram $inst }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$sram getBBox]
    $inst setLocation [expr {[$box xMin] + 20000}] [expr {[$box yMin] - 5000}]
    break
  }
}
