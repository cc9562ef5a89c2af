# alpha's array supply left off VDD
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_alpha.u_sram [$inst getName]]} { [$inst findITerm VDDARRAY!] disconnect }
}
