# spare cells
# Clusters on a regular grid over the core, clear of the macros, their keep-outs and the register
# bands. Every input is tied low. The gates and ties are dont_touch so that repair leaves them be.
# The flip-flops stay free, because the tree builder stops on a dont_touch register, and with
# their clock and reset tied low they hold 0 and join no clock and no scan chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
set tie_output [lindex [lmap mterm [$tie_master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  set margin [expr {int($macro_halo_pins * $dbu)}]
  lappend keepouts [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set b [$blockage getBBox]
  lappend keepouts [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach b [$region getBoundaries] { lappend keepouts [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
}

set pitch [expr {int($spare_pitch * $dbu)}]
set clear [expr {int($spare_clearance * $dbu)}]
set columns [expr {[$core dx] / $pitch}]
set rows [expr {[$core dy] / $pitch}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set clusters 0
set cells 0
set untouched {}
set area 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $row * $pitch}]
    set free 1
    foreach k $keepouts {
      lassign $k kx0 ky0 kx1 ky1
      if {$x > $kx0 - $clear && $x < $kx1 + $clear && $y > $ky0 - $clear && $y < $ky1 + $clear} { set free 0; break }
    }
    if {!$free} continue
    incr clusters

    set tie_net NULL
    set tie_loads 0
    set offset 0
    foreach master_name $spare_mix {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${clusters}_$cells]
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {$tie_net eq "NULL" || $tie_loads == $spare_tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master spare_${clusters}_$cells]
          incr cells
          set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight]}]
          $tie setLocation [expr {$x + $offset}] $y
          $tie setPlacementStatus PLACED
          lappend untouched $tie
          set offset [expr {$offset + [$tie_master getWidth]}]
          set tie_net [odb::dbNet_create $block spare_tie_${clusters}_$cells]
          [$tie findITerm $tie_output] connect $tie_net
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      if {![string match *df* $master_name]} { lappend untouched $inst }
    }
  }
}
if {!$clusters} { error "spare cells: no free grid point" }
foreach inst $untouched { $inst setDoNotTouch 1 }
puts [format "spare cells: %d clusters of %d gates and flip-flops, %d cells with their ties, %.0f um2, pitch %.0f um" \
  $clusters [llength $spare_mix] $cells [expr {$area / double($dbu) / $dbu}] $spare_pitch]
