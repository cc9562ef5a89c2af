source flow/settings.tcl
source flow/libraries.tcl
read_db $env(BUILD_DIR)/4_global_place.odb

# time-tagger port registers, each on a site of its own
# Global placement sets every port register at the strip's west edge, level with its pin, so the
# registers overlap. Left to the legalizer, the top pins' registers ended up to 101 um from their
# pins, because the strip's rows next to count1's keep-out stayed empty. Each register here takes
# the free site in the strip nearest its pin, from the top pin down, before detailed placement
# legalizes the rest. Both revisions run this step.
set block [ord::get_db_block]
set region [$block findRegion tagger_port]
set group [$block findGroup tagger_port]
set box [lindex [$region getBoundaries] 0]
set rx0 [$box xMin]; set ry0 [$box yMin]; set rx1 [$box xMax]; set ry1 [$box yMax]

# Timing-driven placement put buffers into the group, which drive the registers' inner loads.
# They leave it, so that the registers' sites below stay legal.
set released 0
foreach inst [$group getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { $group removeInst $inst; incr released }
}

# usable rows: the strip's full width, clear of every placement blockage
set rows {}
foreach row [$block getRows] {
  set b [$row getBBox]
  if {[$b yMin] < $ry0 || [$b yMax] > $ry1 || [$b xMin] > $rx0 || [$b xMax] < $rx1} continue
  set clear 1
  foreach blockage [$block getBlockages] {
    set k [$blockage getBBox]
    if {[$k yMin] < [$b yMax] && [$k yMax] > [$b yMin] && [$k xMin] < $rx1 && [$k xMax] > $rx0} { set clear 0 }
  }
  if {$clear} { lappend rows [list [$b yMin] [$b yMax] [$row getOrient]] }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
array set next {}
foreach row $rows { set next([lindex $row 0]) $rx0 }

# each register with the middle of its pin, from the pins through buffers and inverters
set entries {}
foreach bterm [$block getBTerms] {
  if {![string match tt_* [$bterm getName]]} continue
  set b [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$b xMin] + [$b xMax]) / 2}]
  set pin_y [expr {([$b yMin] + [$b yMax]) / 2}]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {!($input && [$iterm isInputSignal] || !$input && [$iterm isOutputSignal])} continue
      if {[string match sg13g2_sdf* $master]} {
        if {[$inst getGroup] ne "NULL" && (!$input || [[$iterm getMTerm] getName] eq "D")} { lappend entries [list $inst $pin_x $pin_y] }
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend queue [[expr {$input ? [$inst getFirstOutput] : [$inst getFirstInput]}] getNet]
      }
    }
  }
}

# from the top pin down: the top pins lie level with the keep-out, where the strip has no rows
set worst 0
foreach entry [lsort -real -decreasing -index 2 $entries] {
  lassign $entry inst pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row y0 y1 orient
    set x $next($y0)
    if {$x + $width > $rx1} continue
    set cost [expr {abs($x + $width / 2 - $pin_x) + abs(($y0 + $y1) / 2 - $pin_y)}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $y0 $orient] }
  }
  if {$best eq {}} { error "port registers: no free site in the strip for [$inst getName]" }
  lassign $best cost x y0 orient
  $inst setOrient $orient
  $inst setLocation $x $y0
  $inst setPlacementStatus PLACED
  set next($y0) [expr {$x + int(ceil(double($width) / $site)) * $site}]
  set worst [expr {max($worst, $cost)}]
}
puts [format "port registers: %d placed on %d rows of the strip, farthest %.1f um from its pin; %d other cells left the group" \
  [llength $entries] [llength $rows] [expr {$worst / double([$block getDbUnitsPerMicron])}] $released]

write_db $env(BUILD_DIR)/4_global_place.odb
write_def $env(BUILD_DIR)/4_global_place.def
