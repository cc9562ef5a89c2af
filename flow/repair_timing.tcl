source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
read_db $env(BUILD_DIR)/7_cts.odb

# constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# a buffer at each port
buffer_ports -inputs -outputs

# Unread inputs (apb_penable, the upper write data) keep no buffer, which would only hang an
# untimed end on them.
set block [ord::get_db_block]
foreach port [get_ports -filter "direction == input"] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set output [$buffer getFirstOutput]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]] && [llength [[$output getNet] getITerms]] == 1 && ![llength [[$output getNet] getBTerms]]} {
      set dangling [$output getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $dangling
    }
  }
}
# ports under case analysis, which the port buffering skips
foreach port $case_port_buffers {
  if {[llength [get_pins -of_objects [get_nets $port]]] > 1} { insert_buffer -buffer_cell sg13g2_buf_4 -net $port }
}

# slew and load, then setup and hold at both corners
# Hold repair keeps a margin at every end, since the SRAM inputs need it at the slow corner.
repair_design -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

source flow/supplies.tcl
detailed_placement
check_placement

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout
report_stage repair_timing

write_db $env(BUILD_DIR)/8_repair_timing.odb
write_def $env(BUILD_DIR)/8_repair_timing.def
