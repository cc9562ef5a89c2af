source flow/libraries.tcl

set failures 0
set verdicts {}
proc fail {text} {
  global failures verdicts
  incr failures
  lappend verdicts "FAIL  $text"
  puts "FAIL  $text"
}
proc pass {text} {
  global verdicts
  lappend verdicts "pass  $text"
}
proc flops {count} {
  return [expr {$count == 1 ? "1 flop" : "$count flops"}]
}
proc stop_if_failed {} {
  global failures
  if {$failures} { error "capture masks: failed, $failures FAIL lines" }
}

# inputs
foreach name {MASKS_DB MASKS_SDC MASKS_LIST MASKS_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
stop_if_failed
set database $env(MASKS_DB)
set constraints $env(MASKS_SDC)
set list_file $env(MASKS_LIST)
set report_file $env(MASKS_REPORT)
set update [expr {[info exists env(MASKS_UPDATE)] && $env(MASKS_UPDATE) eq "1"}]
set inputs [list $database $constraints]
if {!$update} { lappend inputs $list_file }
foreach file $inputs {
  if {![file readable $file]} { fail "$file is missing" }
}
stop_if_failed

read_db $database
read_sdc $constraints

# registers by tree
set trees {core_clk apb_clk}
foreach tree $trees {
  if {[llength [get_clocks -quiet $tree]] == 0} { fail "$constraints defines no clock $tree" }
}
stop_if_failed
set tree_of [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set clocks [expr {[dict exists $tree_of $cell] ? [dict get $tree_of $cell] : {}}]
  foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
  dict set tree_of $cell [lsort -unique $clocks]
}
# Spare flip-flops have their clock pin on a tie cell, capture nothing and are left out.
proc tied_clock {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set sizes [dict create core_clk 0 apb_clk 0]
set outputs [dict create core_clk {} apb_clk {}]
set spares 0
dict for {cell clocks} $tree_of {
  if {[llength $clocks] == 1 && $clocks in $trees} {
    dict incr sizes $clocks
  } elseif {[llength $clocks] == 0 && [tied_clock $cell]} {
    incr spares
    dict unset tree_of $cell
  } elseif {[llength $clocks] == 0} {
    fail "register $cell is on neither clock tree"
  } else {
    fail "register $cell is clocked by [join $clocks { and }]"
  }
}
foreach pin [all_registers -output_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $tree_of $cell]} continue
  set clocks [dict get $tree_of $cell]
  if {[llength $clocks] == 1 && $clocks in $trees} { dict lappend outputs $clocks $pin }
}
foreach tree $trees {
  if {[dict get $sizes $tree] == 0} { fail "no register is clocked by $tree" }
}
stop_if_failed

set register_inputs [dict create]
foreach pin [all_registers -data_pins] { dict set register_inputs [get_full_name $pin] 1 }

# paths between the trees, one per endpoint
set path_limit 1000000
set timed [dict create]
foreach {launch capture} {core_clk apb_clk apb_clk core_clk} {
  set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $path_ends] == 0} { fail "no path from $launch to $capture" }
  if {[llength $path_ends] >= $path_limit} { fail "paths from $launch to $capture reach the limit of $path_limit" }
  foreach path_end $path_ends {
    set pin [$path_end pin]
    set cell [get_cells -of_objects $pin]
    dict set timed [get_full_name $pin] [list $launch $capture [get_full_name [get_property $path_end startpoint]] \
      [get_full_name $cell] [get_property $cell ref_name] [get_property $pin lib_pin_name]]
  }
}

# same endpoints by a netlist walk
# The walk also passes arcs that case analysis disables, so a crossing hidden by a constant shows
# up as a disagreement with the timer.
set traced [dict create]
foreach {launch capture} {core_clk apb_clk apb_clk core_clk} {
  foreach pin [get_fanout -from [dict get $outputs $launch] -endpoints_only -flat -trace_arcs all] {
    set name [get_full_name $pin]
    if {![dict exists $register_inputs $name]} continue
    if {[dict get $tree_of [get_full_name [get_cells -of_objects $pin]]] eq $capture} { dict set traced $name $launch }
  }
}
set agreed 1
dict for {name info} $timed {
  if {[dict exists $register_inputs $name] && ![dict exists $traced $name]} {
    fail "$name is reached from [lindex $info 0] by the timer but not by the netlist walk"
    set agreed 0
  }
}
dict for {name launch} $traced {
  if {![dict exists $timed $name]} {
    fail "$name is reached from $launch by the netlist walk but by no timed path"
    set agreed 0
  }
}
if {$agreed} { pass "timer and netlist walk agree on [dict size $traced] register inputs" }

# Case analysis holds scan_en low, yet the timer keeps the scan flops' scan input checks, which
# are conditional on it. A flop loads its scan input only in shift, so these endpoints need no
# mask and are listed apart.
set captures [dict create]
set scan_inputs {}
set endpoint_lines {}
dict for {name info} $timed {
  lassign $info launch capture startpoint cell master lib_pin
  if {![dict exists $register_inputs $name]} {
    fail "$name takes data from $launch but is no register input, so no mask covers it"
  } elseif {[string match sg13g2_sdf* $master] && $lib_pin eq "SCD"} {
    lappend scan_inputs [list $name $startpoint $cell]
  } else {
    dict set captures $cell $capture
    lappend endpoint_lines [format "%-52s %-9s %s" $name $launch $startpoint]
  }
}
if {[dict size $captures] == 0} { fail "no register captures data from the other tree" }

# flops by RTL register
proc register_of {cell} {
  regsub {\$.*$} $cell {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  return $name
}
set groups [dict create]
dict for {cell clock} $captures { dict lappend groups [list $clock [register_of $cell]] $cell }
set body {}
set summary {}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key clock register
  set cells [lsort -dictionary [dict get $groups $key]]
  lappend body "register $clock $register [llength $cells]"
  foreach cell $cells { lappend body "  $cell" }
  set bits [lmap cell $cells { expr {[regexp {\[([0-9]+)\](\$.*)?$} $cell -> bit] ? $bit : [break]} }]
  set bits [lsort -integer $bits]
  set range ""
  if {[llength $bits] == [llength $cells] && [lindex $bits end] - [lindex $bits 0] + 1 == [llength $bits]} {
    set range "\[[lindex $bits end]:[lindex $bits 0]\]"
  }
  lappend summary [format "%-9s %-44s %5d" $clock $register$range [llength $cells]]
}
lappend body "total [dict size $captures]"

# committed list
if {$update} {
  set channel [open $list_file w]
  puts $channel "# Generated by flow/capture_masks.tcl through `make capture-masks-update`; do not edit."
  puts $channel "# Flops that capture data launched by the other clock tree, to be masked in scan capture:"
  puts $channel "# a line per RTL register (capturing clock, register, flops), then its flops."
  puts $channel [join $body \n]
  close $channel
  pass "wrote $list_file"
} else {
  set listed [dict create]
  set listed_counts [dict create]
  set listed_total ""
  set header {}
  set number 0
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index $line 0] eq "#"} continue
    if {[lindex $words 0] eq "register" && [llength $words] == 4 && [string is integer -strict [lindex $words 3]]} {
      set header [lrange $words 1 2]
      dict set listed_counts $header [lindex $words 3]
    } elseif {[llength $words] == 1 && [llength $header] == 2} {
      dict set listed [lindex $words 0] $header
    } elseif {[lindex $words 0] eq "total" && [llength $words] == 2} {
      set listed_total [lindex $words 1]
    } else {
      fail "$list_file line $number is not understood: $line"
    }
  }
  close $channel

  set differences $failures
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key clock register
    set cells [dict get $groups $key]
    if {![dict exists $listed_counts $key]} {
      fail "$list_file lacks register $register, [flops [llength $cells]] capturing on $clock from the other tree"
      continue
    }
    foreach cell [lsort -dictionary $cells] {
      if {![dict exists $listed $cell]} {
        fail "$list_file lacks $cell, which captures on $clock from the other tree"
      } elseif {[dict get $listed $cell] ne $key} {
        fail "$list_file puts $cell under [dict get $listed $cell], the netlist under $key"
      }
    }
  }
  foreach cell [lsort -dictionary [dict keys $listed]] {
    if {![dict exists $captures $cell]} { fail "$list_file lists $cell, which captures nothing from the other tree" }
  }
  dict for {key count} $listed_counts {
    set found [llength [lsearch -all -exact [dict values $listed] $key]]
    if {$found != $count} { fail "$list_file gives [lindex $key 1] [flops $count] but lists $found" }
  }
  if {$listed_total ne [dict size $listed]} { fail "$list_file gives a total of '$listed_total' but lists [dict size $listed] flops" }
  if {$failures == $differences} { pass "$list_file matches the netlist" }
}

# report
set lines [list "capture masks on $database with $constraints" ""]
lappend lines "registers: core_clk [dict get $sizes core_clk], apb_clk [dict get $sizes apb_clk], spare flip-flops with a tied clock left out: $spares" ""
lappend lines "flops that capture from the other tree: [dict size $captures] in [dict size $groups] registers"
lappend lines [format "%-9s %-44s %5s" clock register flops] {*}$summary ""
lappend lines [format "%-52s %-9s %s" endpoint launch "worst path from"] {*}[lsort -dictionary $endpoint_lines] ""
lappend lines "scan inputs from the other tree, loaded only while scan_en is high: [llength $scan_inputs]"
foreach entry [lsort -dictionary -index 0 $scan_inputs] {
  lassign $entry name startpoint cell
  lappend lines [format "%-52s from %s, flop %s" $name $startpoint [expr {[dict exists $captures $cell] ? "masked for another input" : "not masked"}]]
}
lappend lines "" {*}$verdicts "" {*}$body
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

stop_if_failed
puts "capture masks: [flops [dict size $captures]] in [dict size $groups] registers capture from the other tree, report in $report_file"
