# chain 0's last flop named as a synchronizer's first stage
set block [ord::get_db_block]
set port_net [[$block findBTerm {scan_out[0]}] getNet]
set driver [$port_net getFirstOutput]
while {![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
  set driver [[[$driver getInst] getFirstInput] getNet]
  set driver [$driver getFirstOutput]
}
[$driver getInst] rename u_registers.u_tail_sync.u_stage1
