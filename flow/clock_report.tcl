source flow/settings.tcl

# technology, cells and SRAMs at every corner
define_corners slow typ fast
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
foreach corner {slow typ fast} {
  foreach library $env([string toupper $corner]_LIBS) { read_liberty -corner $corner $library }
}
read_db $env(CLOCK_DB)
if {[info exists env(CLOCK_MUTATION)] && $env(CLOCK_MUTATION) ne ""} { source $env(CLOCK_MUTATION) }
set ::clock_tree_built 1
read_sdc $func_sdc
source $env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics: estimates behind the tree, the final SPEF of each corner once routed
if {$env(CLOCK_PARASITICS) ne "estimated"} {
  # The kit's RC rules are nominal only. Where the flow wrote no typical file, the typical corner
  # reads the slow corner's, which is then the same extraction as the fast one's.
  foreach corner {slow typ fast} {
    set spef [format $env(CLOCK_PARASITICS) $corner]
    if {$corner eq "typ" && ![file exists $spef]} { set spef [format $env(CLOCK_PARASITICS) slow] }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set insertion_limit 2.7
set skew_limit 0.6
set clock core_clk

# Each sink's latency is the middle of its early and late arrival of the rising edge. Skew is
# taken over the flip-flops. The SRAM clocks lead on purpose, and their lead on the mean is
# reported.
proc latency {pin corner {source ""}} {
  global clock
  if {$source eq ""} { set source $clock }
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($source ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

# core_clk: its flip-flops and the SRAM clock pins. apb_clk: the APB registers, which take it
# through the test clock multiplexer in this mode. Each flip-flop is on one of the two.
set registers {}
set srams {}
set apb_registers {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  if {![llength [latency $pin slow]]} {
    if {[llength [latency $pin slow apb_clk]]} { lappend apb_registers $pin; continue }
    error "clock report: no arrival of $clock or apb_clk at [get_full_name $pin]"
  }
  # the timer's is_macro is 0 on the SRAMs, whose Liberty cells carry no macro flag
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {![[$inst getMaster] isBlock]} { lappend registers $pin }
}
foreach pin [all_registers -clock apb_clk -rise_clock apb_clk -edge_triggered -clock_pins] {
  if {[lsearch -exact $apb_registers $pin] < 0} {
    if {![llength [latency $pin slow apb_clk]]} { error "clock report: no arrival of apb_clk at [get_full_name $pin]" }
    lappend apb_registers $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![llength [latency $pin slow]]} { error "clock report: no arrival of $clock at [get_full_name $pin]" }
      lappend srams $pin
    }
  }
}
if {![llength $registers]} { error "clock report: no registers on $clock" }
if {![llength $apb_registers]} { error "clock report: no registers on apb_clk" }
puts "clock report: [llength $registers] flip-flops and [llength $srams] SRAM clock pins on $clock, [llength $apb_registers] flip-flops on apb_clk"

# one row a corner: insertion is the latest late arrival at any sink, skew the span of the
# flip-flops' middles, and the SRAMs' lead on the flip-flops' mean
proc clock_row {source corner registers srams} {
  global insertion_limit skew_limit failures
  set first inf
  set last -inf
  set latest -inf
  set sum 0.0
  foreach pin $registers {
    set arrival [latency $pin $corner $source]
    if {![llength $arrival]} { error "clock report: no arrival of $source at [get_full_name $pin] at $corner" }
    lassign $arrival early late
    set middle [expr {($early + $late) / 2}]
    set first [expr {min($first, $middle)}]
    set last [expr {max($last, $middle)}]
    set latest [expr {max($latest, $late)}]
    set sum [expr {$sum + $middle}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set lead inf
  set most_lead -inf
  foreach pin $srams {
    lassign [latency $pin $corner $source] early late
    set lead [expr {min($lead, $mean - ($early + $late) / 2)}]
    set most_lead [expr {max($most_lead, $mean - ($early + $late) / 2)}]
    set latest [expr {max($latest, $late)}]
  }
  set skew [expr {$last - $first}]
  set missed {}
  if {$skew > $skew_limit} { lappend missed "FAIL skew [format %.3f $skew] ns over $skew_limit" }
  if {$latest > $insertion_limit} { lappend missed "FAIL insertion [format %.3f $latest] ns over $insertion_limit" }
  set result [expr {[llength $missed] ? [join $missed ", "] : "pass"}]
  incr failures [llength $missed]
  set leads [expr {[llength $srams] ? [format "%6.3f-%6.3f" $lead $most_lead] : "-"}]
  format "%-8s %-6s %7d %9.3f %9.3f %9.3f %9.3f %13s  %s" $source $corner [expr {[llength $registers] + [llength $srams]}] $first $latest $mean $skew $leads $result
}

set report {}
set failures 0
lappend report [format "%-8s %-6s %7s %9s %9s %9s %9s %13s  %s" clock corner sinks first latest mean skew "SRAM lead" result]
foreach corner {slow typ fast} { lappend report [clock_row $clock $corner $registers $srams] }
foreach corner {slow typ fast} { lappend report [clock_row apb_clk $corner $apb_registers {}] }
lappend report "insertion is the latest late arrival at any sink of the clock, at most $insertion_limit ns; skew spans its flip-flops, at most $skew_limit ns"

# SRAM branches
# For each SRAM, the clock tree levels from its clock pins and from its read registers up to the
# first buffer that both paths pass, and the clock reconvergence pessimism that the timer removes
# on the SRAM's worst path into its read registers at the slow corner.
proc tree_path {iterm} {
  set path {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set driver {}
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} break
    lappend path [$cell getName]
    set iterm [$cell findITerm A]
  }
  return $path
}
lappend report "" [format "%-9s %9s %15s %13s %9s %10s %9s  %s" SRAM registers "register levels" "SRAM levels" "CRPR (ns)" "slack (ns)" "lead (ns)" result]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_paths {}
  set registers {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} continue
    if {[string match {[AB]_CLK} $pin]} { lappend clock_paths [tree_path $iterm] }
    if {[string match {[AB]_DOUT*} $pin]} {
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[string match sg13g2_sdf* [[$cell getMaster] getName]] && [[$load getMTerm] getName] eq "D"} { lappend registers $cell }
      }
    }
  }
  if {![llength $registers]} { error "clock report: no read registers found for [$inst getName]" }
  set register_levels {}
  set sram_levels {}
  foreach cell $registers {
    set path [tree_path [$cell findITerm CLK]]
    set best {}
    foreach clock_path $clock_paths {
      for {set up 0} {$up < [llength $path]} {incr up} {
        set at [lsearch -exact $clock_path [lindex $path $up]]
        if {$at >= 0} {
          if {$best eq "" || $up < [lindex $best 0]} { set best [list $up $at] }
          break
        }
      }
    }
    if {$best eq ""} { error "clock report: [$cell getName] shares no tree buffer with [$inst getName]" }
    lappend register_levels [expr {[lindex $best 0] + 1}]
    lappend sram_levels [expr {[lindex $best 1] + 1}]
  }
  set clock_pins [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" && [string match {[AB]_CLK} [[$iterm getMTerm] getName]] ? "[$inst getName]/[[$iterm getMTerm] getName]" : [continue]} }]
  with_output_to_variable path_text {report_checks -path_delay max -scenes slow -from [get_pins $clock_pins] -to [get_pins [lmap cell $registers {string cat [$cell getName] /D}]] -format full -digits 4}
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $path_text -> crpr]} { set crpr 0.0 }
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path_text -> slack]} { error "clock report: no path from [$inst getName] to its read registers" }

  # lead: the earliest read register's arrival less the latest clock pin's, at the slow corner
  set register_arrival inf
  foreach cell $registers {
    lassign [latency [get_pins [$cell getName]/CLK] slow] early late
    set register_arrival [expr {min($register_arrival, ($early + $late) / 2)}]
  }
  set pin_arrival -inf
  foreach clock_pin $clock_pins {
    lassign [latency [get_pins $clock_pin] slow] early late
    set pin_arrival [expr {max($pin_arrival, ($early + $late) / 2)}]
  }
  set read_lead [expr {$register_arrival - $pin_arrival}]
  set result pass
  if {[llength $sram_lead_bounds]} {
    lassign $sram_lead_bounds least most
    if {$read_lead < $least || $read_lead > $most} {
      set result "FAIL lead [format %.3f $read_lead] ns outside $least to $most"
      incr failures
    }
  }
  set name [string range [lindex [split [$inst getName] .] end-1] 2 end]
  lappend report [format "%-9s %9d %15s %13s %9.4f %10.4f %9.3f  %s" $name [llength $registers] \
    "[tcl::mathfunc::min {*}$register_levels]-[tcl::mathfunc::max {*}$register_levels]" \
    "[tcl::mathfunc::min {*}$sram_levels]-[tcl::mathfunc::max {*}$sram_levels]" $crpr $slack $read_lead $result]
}
lappend report "levels count tree buffers from the sink up to the first one that the SRAM's clock pin and the read register share, 1 being the sink's own driver"
lappend report "lead is the earliest read register's clock arrival less the latest SRAM clock pin's at the slow corner[expr {[llength $sram_lead_bounds] ? ", from [lindex $sram_lead_bounds 0] to [lindex $sram_lead_bounds 1] ns" : ""}]"

set channel [open $env(CLOCK_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {$failures > 0} { error "clock report: $failures limits missed" }
