# every SRAM read register moved onto the read data pin that it captures
set block [ord::get_db_block]
proc centre_dbu {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set read_registers {}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  foreach pin [$sram getITerms] {
    if {![string match {[AB]_DOUT*} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lassign [centre_dbu $pin] pin_x pin_y
    set queue [list [$pin getNet]]
    set seen [dict create [$pin getNet] 1]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        if {[get_property [get_lib_cells [[$inst getMaster] getName]] is_sequential]} {
          lassign [centre_dbu $load] load_x load_y
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + $pin_x - $load_x}] [expr {$y + $pin_y - $load_y}]
          lappend read_registers [list $sram $pin $inst]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
            dict set seen [$output getNet] 1
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}
if {[llength $read_registers] == 0} { error "near_read_registers: no read register found" }
