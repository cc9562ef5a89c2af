# every third standard cell removed, far below the utilization target
set index 0
foreach net [[ord::get_db_block] getNets] { $net setDoNotTouch 0 }
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[incr index] % 3 == 0} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
