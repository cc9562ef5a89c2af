source flow/settings.tcl

foreach name {CLOCK_DB CLOCK_PARASITICS CLOCK_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} { error "clock levels: $name is not set" }
}
if {![file exists $env(CLOCK_DB)]} { error "clock levels: no database $env(CLOCK_DB)" }

# technology, cells and SRAMs at every corner
define_corners slow typ fast
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
foreach corner {slow typ fast} {
  foreach library $env([string toupper $corner]_LIBS) { read_liberty -corner $corner $library }
}
read_db $env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics: estimates as the flow makes them, or the final SPEF of each corner
# Estimates follow corner_parasitics of the settings in force, so the same tree can be read on
# nominal wire values and on sign-off's.
if {$env(CLOCK_PARASITICS) ne "estimated"} {
  source $env(PLATFORM)/setRC.tcl
  foreach corner {slow typ fast} {
    set spef [format $env(CLOCK_PARASITICS) $corner]
    if {$corner eq "typ" && ![file exists $spef]} { set spef [format $env(CLOCK_PARASITICS) slow] }
    if {![file exists $spef]} { error "clock levels: no parasitics $spef" }
    read_spef -corner $corner $spef
  }
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

set clock core_clk
set corner slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# An inverter's output carries the rising edge of the clock as a fall, so either transition counts.
proc arrival {pin} {
  global clock corner
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  if {[string is double -strict $rise_late]} { return [list $rise_early $rise_late] }
  if {[string is double -strict $fall_late]} { return [list $fall_early $fall_late] }
  return {}
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# sinks: the flip-flops that core_clk reaches, and the SRAM clock pins
# Sinks are keyed by the database's names, which escape the brackets that the timer's leave bare.
set registers {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock] || ![llength [arrival $pin]]} continue
  dict set registers [$inst getName]/[get_name [$pin port]] $pin
}
if {![dict size $registers]} { error "clock levels: no registers on $clock" }
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
      lappend srams [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

# tree walk from the clock port
# Every cell that passes the clock on to a clock net counts as a level: tree buffers and
# inverters, clock gates and the test clock multiplexer.
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock levels: no port $clock" }
set parent {}
set depth {}
set sink_driver {}
set tree_cells {}
set front [list [list [$port getNet] "" 0]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net driver level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $registers $pin] || $pin in $srams} {
        dict set sink_driver $pin $driver
        continue
      }
      if {[[$inst getMaster] isBlock] || [dict exists $depth [$inst getName]]} continue
      set output [output_pin $inst]
      if {$output eq "" || [[$output getNet] getSigType] ne "CLOCK"} continue
      dict set parent [$inst getName] $driver
      dict set depth [$inst getName] [expr {$level + 1}]
      lappend tree_cells $inst
      lappend next [list [$output getNet] [$inst getName] [expr {$level + 1}]]
    }
  }
  set front $next
}
set missing [lmap pin [concat [dict keys $registers] $srams] { expr {[dict exists $sink_driver $pin] ? [continue] : $pin} }]
if {[llength $missing]} { error "clock levels: [llength $missing] sinks not reached from port $clock, such as [lindex $missing 0]" }

proc sink_levels {pin} {
  set driver [dict get $::sink_driver $pin]
  expr {$driver eq "" ? 0 : [dict get $::depth $driver]}
}

# earliest and latest flip-flop by the middle of early and late arrival
set first ""
set last ""
dict for {pin timer_pin} $registers {
  lassign [arrival $timer_pin] early late
  set middle [expr {($early + $late) / 2}]
  if {$first eq "" || $middle < [lindex $first 1]} { set first [list $pin $middle] }
  if {$last eq "" || $middle > [lindex $last 1]} { set last [list $pin $middle] }
}

set report {}
lappend report "clock levels of $clock at the $corner corner, parasitics $env(CLOCK_PARASITICS)"

# tree cells and wire
set cells {}
set buffers 0
foreach inst $tree_cells {
  set master [[$inst getMaster] getName]
  dict incr cells $master
  if {[regexp {^sg13g2_(buf|inv)_} $master]} { incr buffers }
}
set trunk_nets 0
set trunk_length 0.0
set tree_length 0.0
set routed 1
foreach net [concat [list [$port getNet]] [lmap inst $tree_cells { [output_pin $inst] getNet }]] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set routed 0
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  } else {
    set length [expr {double([$wire getLength]) / $dbu}]
  }
  set tree_length [expr {$tree_length + $length}]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]} }]
  if {[llength $loads] && ![llength [lsearch -all -inline -not -regexp $loads {^sg13g2_(buf|inv)_}]]} {
    incr trunk_nets
    set trunk_length [expr {$trunk_length + $length}]
  }
}
set measure [expr {$routed ? "routed" : "half-perimeter"}]
lappend report "" "tree cells [llength $tree_cells], of which buffers and inverters $buffers"
dict for {master count} [lsort -stride 2 -index 0 $cells] { lappend report [format "  %-16s %5d" $master $count] }
lappend report [format "wire %.0f um %s, trunk %.0f um on %d nets that drive only buffers and inverters" $tree_length $measure $trunk_length $trunk_nets]

# sinks by level
set histogram {}
foreach pin [dict keys $registers] { dict incr histogram [sink_levels $pin] }
lappend report "" "flip-flops by levels from the port"
foreach levels [lsort -integer [dict keys $histogram]] { lappend report [format "  %3d %6d" $levels [dict get $histogram $levels]] }

# one path: each level's cell, its output's late arrival and the stage delay to it
proc path_table {title pin} {
  global report
  set chain {}
  for {set inst [dict get $::sink_driver $pin]} {$inst ne ""} {set inst [dict get $::parent $inst]} { set chain [linsert $chain 0 $inst] }
  lassign [arrival [expr {[dict exists $::registers $pin] ? [dict get $::registers $pin] : [get_pins $pin]}]] early late
  lappend report "" "$title $pin: [llength $chain] levels, arrival [format %.3f $early]:[format %.3f $late] ns"
  lappend report [format "  %5s %-16s %6s %9s %9s  %s" level cell fanout "at (ns)" "stage" instance]
  set previous 0.0
  set level 0
  foreach name $chain {
    set inst [$::block findInst $name]
    set output [output_pin $inst]
    set loads [llength [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    set times [arrival [get_pins $name/[[$output getMTerm] getName]]]
    if {![llength $times]} { error "clock levels: no arrival of $::clock at $name" }
    set at [lindex $times 1]
    lappend report [format "  %5d %-16s %6d %9.3f %9.3f  %s" [incr level] [[$inst getMaster] getName] $loads $at [expr {$at - $previous}] $name]
    set previous $at
  }
  lappend report [format "  %5s %-16s %6s %9.3f %9.3f" sink "" "" $late [expr {$late - $previous}]]
}
path_table "earliest flip-flop" [lindex $first 0]
path_table "latest flip-flop" [lindex $last 0]
foreach pin $srams { path_table "SRAM clock pin" $pin }

set channel [open $env(CLOCK_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
