# the first lockup latch taken out of its chain
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} { set latch $inst; break }
}
set source [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $source
  }
}
[$latch findITerm D] disconnect
