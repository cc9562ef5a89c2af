# alpha's clock pin moved onto its read registers' branch, so the macro no longer leads them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_alpha.* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      $iterm connect [$block findNet sram_read_clock_alpha]
    }
  }
}
