# chain 0 passes its tenth flop by, which leaves the chains out of balance
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set chain {}
while {[llength $chain] < 12} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst] }
  }
  lappend chain $flop
  set net [[$flop findITerm Q] getNet]
}
set skipped [lindex $chain 9]
set next [lindex $chain 10]
set input [$next findITerm SCD]
$input disconnect
$input connect [[$skipped findITerm SCD] getNet]
[$skipped findITerm SCD] disconnect
