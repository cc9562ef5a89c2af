# the inner recursion's state registers under other names
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match u_inner.state_metric* $name]} { $inst rename [string map {state_metric metric_state} $name] }
}
