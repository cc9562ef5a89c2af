# chain 0's last flop moved onto the apb_clk tree
set block [ord::get_db_block]
set driver [[[$block findBTerm {scan_out[0]}] getNet] getFirstOutput]
while {![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
  set driver [[[[$driver getInst] getFirstInput] getNet] getFirstOutput]
}
set apb_clock NULL
foreach inst [$block getInsts] {
  if {[string match u_registers.hold_data* [$inst getName]]} {
    set apb_clock [[$inst findITerm CLK] getNet]
    break
  }
}
if {$apb_clock eq "NULL"} { error "apb_tail: no apb_clk register found" }
set clock [[$driver getInst] findITerm CLK]
$clock disconnect
$clock connect $apb_clock
