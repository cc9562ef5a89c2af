# one flip-flop's clock delayed through a chain of delay cells
set victim {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} { set victim [$inst getName]/CLK; break }
}
foreach stage {1 2 3 4} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $victim] -buffer_name late_leaf -net_name late_leaf
}
