# one apb_clk register's clock delayed through a chain of delay cells, past the insertion limit
set victim {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getName] eq "u_registers.u_acknowledge_sync.u_stage2"} { set victim [$inst getName]/CLK; break }
}
if {$victim eq ""} { error "late_apb_leaf: no acknowledge synchronizer" }
foreach stage {1 2 3 4} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $victim] -buffer_name late_apb_leaf -net_name late_apb_leaf
}
