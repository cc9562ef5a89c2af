# the first TopMetal1 strap of VDD moved 2 um east
set block [ord::get_db_block]
set shift [$block micronsToDbu 2.0]
set moved 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {$moved || [$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
    set shape [list [expr {[$sbox xMin] + $shift}] [$sbox yMin] [expr {[$sbox xMax] + $shift}] [$sbox yMax]]
    set type [$sbox getWireShapeType]
    set layer [$sbox getTechLayer]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $layer {*}$shape $type
    set moved 1
  }
}
