# SRAM tie cells
# Design repair gives each tied SRAM pin a tie cell of its own. Neighbouring pins on one edge share
# one tie cell again, up to the fanout limit and within a short stretch of the edge. The shared
# nets are dont_touch, so later repair leaves them whole.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {int($tie_span * $dbu)}]
set removed 0
set shared 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set tied [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set drivers [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2} continue
    set tie [[lindex $drivers 0] getInst]
    set master [[$tie getMaster] getName]
    if {![string match sg13g2_tie* $master] || [$tie isDoNotTouch]} continue
    set box [$iterm getBBox]
    dict lappend tied $master [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $tie]
  }
  dict for {master pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    set groups {}
    set group {}
    foreach pin $pins {
      if {[llength $group] == $tie_fanout || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > $span_limit)} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    if {[llength $group]} { lappend groups $group }
    foreach group $groups {
      set keep [lindex $group [expr {[llength $group] / 2}]]
      set keep_net [[lindex $keep 2] getNet]
      foreach pin $group {
        if {$pin eq $keep} continue
        lassign $pin x y iterm tie
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $keep_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr removed
      }
      $keep_net setDoNotTouch 1
      incr shared
    }
  }
}
puts "share ties: $shared tie cells hold the tied SRAM pins, $removed removed"
