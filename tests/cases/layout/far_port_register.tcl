# the register behind tt_valid moved to the middle of the core
set block [ord::get_db_block]
set queue [list [[$block findBTerm tt_valid] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { set register $inst }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend queue [[$inst getFirstOutput] getNet] }
  }
}
set core [$block getCoreArea]
$register setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
