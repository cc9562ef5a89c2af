source flow/settings.tcl
source flow/libraries.tcl
read_db $env(CHECK_DB)
if {[info exists env(CHECK_MUTATION)] && $env(CHECK_MUTATION) ne ""} { source $env(CHECK_MUTATION) }
# Before legalization cells may overhang a keep-out; only their centres are judged then.
set legalized [expr {![info exists env(CHECK_LEGALIZED)] || $env(CHECK_LEGALIZED)}]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $dbu}]
set y0 [expr {[$core yMin] / $dbu}]
set x1 [expr {[$core xMax] / $dbu}]
set y1 [expr {[$core yMax] / $dbu}]
set report {}
set failures 0
proc fail {text} {
  global failures report
  incr failures
  lappend report "FAIL  $text"
}
proc pass {text} {
  global report
  lappend report "pass  $text"
}
proc box_um {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.3) > 0.013} { fail [format "outline ratio %.3f, not 1.3" $ratio] } else { pass [format "outline %.2f x %.2f um, ratio %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $ratio] }

# macros by master and hierarchy, in place and turned as planned
set planned {
  count0 RM_IHPSG13_1P_512x64_* u_ingest.*u_count0.u_sram MX west
  count1 RM_IHPSG13_1P_512x64_* u_ingest.*u_count1.u_sram R0 west
  posterior RM_IHPSG13_1P_512x64_* u_inner.*u_posterior.u_sram MX west
  alpha RM_IHPSG13_1P_512x32_* u_inner.*u_alpha.u_sram R0 west
  bank0 RM_IHPSG13_2P_512x16_* u_messages.*u_bank0.u_sram MX east
  bank1 RM_IHPSG13_2P_512x16_* u_messages.*u_bank1.u_sram R0 east
  bank2 RM_IHPSG13_2P_512x16_* u_messages.*u_bank2.u_sram MX east
  bank3 RM_IHPSG13_2P_512x16_* u_messages.*u_bank3.u_sram R0 east
}
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$macro_count != 8} { fail "$macro_count macros, not 8" }
set boxes {}
foreach {role master path orient column} $planned {
  set found [lmap inst [$block getInsts] {
    expr {[string match $master [[$inst getMaster] getName]] && [string match $path [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    fail "$role: [llength $found] instances match $path"
    continue
  }
  set inst [lindex $found 0]
  set box [box_um [$inst getBBox]]
  dict set boxes $role $box
  lassign $box llx lly urx ury
  if {[$inst getOrient] ni {R0 MX}} { fail "$role is [$inst getOrient]; pins must stay on a horizontal edge" }
  if {[$inst getOrient] ne $orient} { fail "$role is [$inst getOrient], its pins face away from its channel" }
  if {![$inst isFixed]} { fail "$role is not fixed" }
  if {$llx < $x0 - 0.001 || $lly < $y0 - 0.001 || $urx > $x1 + 0.001 || $ury > $y1 + 0.001} { fail "$role leaves the core" }
  if {$column eq "west" && abs($llx - $x0) > 0.001} { fail "$role is not flush with the west edge" }
  if {$column eq "east" && $x1 - $urx > 0.48} { fail "$role is not flush with the east edge" }
}
dict for {role box} $boxes {
  dict for {other obox} $boxes {
    if {$role ne $other && [lindex $box 0] < [lindex $obox 2] && [lindex $obox 0] < [lindex $box 2] \
        && [lindex $box 1] < [lindex $obox 3] && [lindex $obox 1] < [lindex $box 3]} {
      fail "$role overlaps $other"
    }
  }
}
if {[dict size $boxes] == 8} {
  if {abs([lindex [dict get $boxes alpha] 3] - $y1) > 0.001} { fail "alpha is not flush with the north-west corner" }
  if {abs([lindex [dict get $boxes count0] 1] - $y0) > 0.001} { fail "count0 is not flush with the south edge" }
  pass "8 macros in the core, apart, R0 or MX, pins toward their channels"
}

# regions of the plan, from the macros
if {[dict size $boxes] != 8} { error "check: macros missing, regions unknown" }
set west_right [lindex [dict get $boxes count0] 2]
set east_left [lindex [dict get $boxes bank0] 0]
set regions [list \
  "channel A" [list $x0 [lindex [dict get $boxes count0] 3] $west_right [lindex [dict get $boxes count1] 1]] \
  "channel B" [list $x0 [lindex [dict get $boxes posterior] 3] $west_right [lindex [dict get $boxes alpha] 1]] \
  "beside alpha" [list [lindex [dict get $boxes alpha] 2] [lindex [dict get $boxes alpha] 1] $west_right $y1] \
  "middle column" [list $west_right $y0 $east_left $y1] \
  "channel C1" [list $east_left [lindex [dict get $boxes bank0] 3] $x1 [lindex [dict get $boxes bank1] 1]] \
  "channel C2" [list $east_left [lindex [dict get $boxes bank2] 3] $x1 [lindex [dict get $boxes bank3] 1]] \
]

# keep-outs: no cell within the halo of a macro, nor in a channel narrower than the limit
set keepouts {}
dict for {role box} $boxes {
  lassign $box llx lly urx ury
  set below [expr {[string match *MX* [lindex $planned [expr {[lsearch $planned $role] + 3}]]] ? $macro_halo_sides : $macro_halo_pins}]
  set above [expr {$below == $macro_halo_pins ? $macro_halo_sides : $macro_halo_pins}]
  lappend keepouts [list [expr {$llx - $macro_halo_sides + 0.01}] [expr {$lly - $below + 0.01}] \
    [expr {$urx + $macro_halo_sides - 0.01}] [expr {$ury + $above - 0.01}]]
}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_um [$blockage getBBox]]
}
set intruders 0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  lassign [box_um [$inst getBBox]] llx lly urx ury
  lappend cells [list [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}] $area [$inst getName]]
  if {!$legalized} continue
  foreach keepout $keepouts {
    lassign $keepout kllx klly kurx kury
    if {$llx < $kurx && $kllx < $urx && $lly < $kury && $klly < $ury} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies in a keep-out at [format {%.1f %.1f} $llx $lly]" }
      break
    }
  }
}
if {!$legalized} {
  lappend report "skip  cells in keep-outs: not judged before legalization"
} elseif {$intruders == 0} {
  pass "no cell in a macro halo or a closed channel ([llength $keepouts] keep-outs)"
} else {
  fail "$intruders cells in keep-outs"
}

# The keep-outs themselves: no row within a macro's halo, and a blockage along each pin edge.
set halo_rows 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] llx lly urx ury
  dict for {role box} $boxes {
    lassign $box mllx mlly murx mury
    if {$llx < $murx + $macro_halo_sides - 0.01 && $mllx - $macro_halo_sides + 0.01 < $urx \
        && $lly < $mury + $macro_halo_sides - 0.01 && $mlly - $macro_halo_sides + 0.01 < $ury} {
      if {[incr halo_rows] <= 5} { fail "row [$row getName] reaches into the halo of $role" }
    }
  }
}
set unguarded 0
dict for {role box} $boxes {
  lassign $box mllx mlly murx mury
  set orient [lindex $planned [expr {[lsearch $planned $role] + 3}]]
  set edge [expr {$orient eq "MX" ? $mury : $mlly}]
  set far [expr {$orient eq "MX" ? min($y1, $mury + $macro_halo_pins) : max($y0, $mlly - $macro_halo_pins)}]
  set low [expr {min($edge, $far)}]
  set high [expr {max($edge, $far)}]
  if {$high - $low < 0.01} continue
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bllx blly burx bury
    if {$bllx <= $mllx + 0.01 && $burx >= $murx - 0.01 && $blly <= $low + 0.01 && $bury >= $high - 0.01} { set covered 1 }
  }
  if {!$covered} {
    fail "no blockage along the pin edge of $role"
    incr unguarded
  }
}
if {$halo_rows == 0 && $unguarded == 0} { pass "rows cut around every macro, blockages along every pin edge" }

# utilization: standard cells over the core less the macros, before the clock tree
set macro_area 0.0
dict for {role box} $boxes {
  lassign $box llx lly urx ury
  set macro_area [expr {$macro_area + ($urx - $llx) * ($ury - $lly)}]
}
set free_area [expr {($x1 - $x0) * ($y1 - $y0) - $macro_area}]
# Before legalization design repair has not yet buffered the nets, so the target is not judged.
set utilization [expr {$cell_area / $free_area}]
set text [format "utilization %.1f%% (cells %.0f um2, core less macros %.0f um2), target %.0f%%" [expr {100 * $utilization}] $cell_area $free_area [expr {100 * $target_utilization}]]
if {!$legalized} {
  lappend report "skip  $text, not judged before design repair and legalization"
} elseif {abs($utilization - $target_utilization) > 0.015} { fail $text } else { pass $text }

# pins on their edges
set edges {
  "tt_*" left {channel A}
  "apb_*" top {beside alpha}
  "dec_*" right {channel C1}
  "core_clk core_rst_n scan_*" bottom {middle column}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {patterns edge region} $edges {
    foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge; set where $region } }
  }
  if {$side eq ""} {
    fail "pin $name has no planned edge"
    continue
  }
  lassign [dict get $regions $where] rllx rlly rurx rury
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { fail "pin $name is not placed"; continue }
  lassign [box_um [[lindex $pins 0] getBBox]] llx lly urx ury
  set x [expr {($llx + $urx) / 2}]
  set y [expr {($lly + $ury) / 2}]
  set die_x1 [expr {[$die xMax] / $dbu}]
  set die_y1 [expr {[$die yMax] / $dbu}]
  set ok [switch $side {
    left { expr {$llx <= 0.001 && $y >= $rlly && $y <= $rury} }
    right { expr {$urx >= $die_x1 - 0.001 && $y >= $rlly && $y <= $rury} }
    top { expr {$ury >= $die_y1 - 0.001 && $x >= $rllx && $x <= $rurx} }
    bottom { expr {$lly <= 0.001 && $x >= $rllx && $x <= $rurx} }
  }]
  if {!$ok} {
    if {[incr misplaced] <= 5} { fail [format "pin %s at %.1f %.1f is not on the %s edge at %s" $name $x $y $side $where] }
  }
}
if {$misplaced == 0} { pass "pins on their planned edges" }

# Time-tagger port registers: each tt_ pin reaches its register through buffers alone, within 100 um.
set far_registers 0
set port_count 0
set farthest_port 0.0
foreach bterm [$block getBTerms] {
  if {![string match tt_* [$bterm getName]]} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} continue
  lassign [box_um [[lindex $pins 0] getBBox]] llx lly urx ury
  set pin_x [expr {($llx + $urx) / 2}]
  set pin_y [expr {($lly + $ury) / 2}]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set constant 0
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_tie* $master]} { set constant 1 }
      if {!($input && [$iterm isInputSignal] || !$input && [$iterm isOutputSignal])} continue
      if {[string match sg13g2_sdf* $master]} {
        if {!$input || [[$iterm getMTerm] getName] eq "D"} { lappend registers $inst }
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend queue [[expr {$input ? [$inst getFirstOutput] : [$inst getFirstInput]}] getNet]
      }
    }
  }
  if {$constant} continue
  incr port_count
  if {[llength $registers] == 0} {
    fail "pin [$bterm getName] has no port register"
    continue
  }
  foreach inst $registers {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    set distance [expr {abs(($llx + $urx) / 2 - $pin_x) + abs(($lly + $ury) / 2 - $pin_y)}]
    set farthest_port [expr {max($farthest_port, $distance)}]
    if {$distance > 100.0} {
      if {[incr far_registers] <= 5} { fail [format "port register %s is %.0f um from pin %s" [$inst getName] $distance [$bterm getName]] }
    }
  }
}
if {$far_registers == 0} { pass [format "%d time-tagger pins each reach a port register within 100 um, farthest %.1f um" $port_count $farthest_port] } else { fail "$far_registers port registers farther than 100 um from their pins" }

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr open] <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
    }
  }
}
if {$open == 0} { pass "every supply pin on VDD or VSS" }

# routing layers
lassign [split $signal_layers -] low high
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$low ni $allowed || $high ni $allowed} { fail "signal layers $signal_layers reach beyond Metal1 to Metal5" } else { pass "signal layers $signal_layers" }

# scan chains: traced from each scan input to its scan output
proc clock_root {inst} {
  set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq $::lockup_latch ? "GATE_N" : "CLK"}]] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set cell [$driver getInst]
    if {[string match u_apb_clock_mux.* [$cell getName]]} { return apb_clk }
    set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell getFirstInput]}]
    set net [$input getNet]
  }
  return none
}
set scan_total 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_total } }
# Repair may have put buffers or delay cells into the chains; the walk passes through them.
proc chain_successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend found [list flop $cell]
      } elseif {$pin eq "D" && $master eq $::lockup_latch} {
        lappend found [list latch $cell]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend queue [[$cell getFirstOutput] getNet]
      }
    }
  }
  return $found
}
set lengths {}
set visited 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} { fail "scan_in\[$chain\] missing"; continue }
  set net [$bterm getNet]
  set length 0
  set previous {}
  set latched ""
  set end ""
  while {$net ne "NULL"} {
    set next [chain_successors $net]
    if {[llength $next] != 1} { fail "chain $chain forks or stops after $length flops"; break }
    lassign [lindex $next 0] kind cell
    if {$kind eq "port"} {
      set end $cell
      break
    }
    if {$kind eq "latch"} {
      set latched $cell
    } else {
      if {$previous ne "" && [clock_root $previous] ne [clock_root $cell] && $latched eq ""} {
        fail "chain $chain passes from [clock_root $previous] to [clock_root $cell] without a lockup latch at [$cell getName]"
      }
      set previous $cell
      set latched ""
      incr length
      if {$length > $scan_total} { fail "chain $chain loops"; break }
    }
    set net [[$cell findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$end'" }
  if {$previous ne "" && [string match *.u_stage1 [$previous getName]]} { fail "chain $chain ends on the synchronizer stage [$previous getName]" }
  if {$previous ne "" && [clock_root $previous] eq "apb_clk"} { fail "chain $chain ends on the apb_clk register [$previous getName]" }
  lappend lengths $length
  incr visited $length
}
if {[llength $lengths] == 8} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} { fail "chains of $lengths differ by $spread" }
  if {$visited != $scan_total} { fail "chains hold $visited of $scan_total scan flops" }
  if {$spread <= 1 && $visited == $scan_total} { pass "8 chains of $lengths flops, all $scan_total scan flops" }
}
if {$scan_chains != 8} { fail "the flow's settings ask for $scan_chains chains" }

# region densities, for the base and for the drift revision's 8% more logic in the drift units
# After a drift-size placement each drift-unit cell carries its share of the growth where it was
# placed. After the base placement the growth is spread as those units' cells are now.
proc drift_unit {name} {
  global drift_units
  foreach pattern $drift_units { if {[string match $pattern $name]} { return 1 } }
  return 0
}
set grown_area 0.0
set drift_count 0
foreach cell $cells {
  if {[drift_unit [lindex $cell 3]]} {
    set grown_area [expr {$grown_area + [lindex $cell 2]}]
    incr drift_count
  }
}
set drift_size [expr {$drift_growth > 0}]
if {!$drift_size} { set drift_growth 0.08 }
set drift_area [expr {$drift_growth * $cell_area}]
if {$drift_size} {
  lappend report "" "drift-size placement: $drift_count drift-unit cells, [format %.0f $drift_area] um2 of growth placed with them"
}
lappend report "" [format "%-14s %10s %10s %10s %8s %8s" region "area um2" "free um2" "cells um2" base drift]
dict for {region_name region} $regions {
  lassign $region rllx rlly rurx rury
  set area [expr {($rurx - $rllx) * ($rury - $rlly)}]
  set blocked 0.0
  foreach keepout $keepouts {
    lassign $keepout kllx klly kurx kury
    set w [expr {min($rurx, $kurx) - max($rllx, $kllx)}]
    set h [expr {min($rury, $kury) - max($rlly, $klly)}]
    if {$w > 0 && $h > 0} { set blocked [expr {$blocked + $w * $h}] }
  }
  set free [expr {$area - $blocked}]
  set base 0.0
  set grown 0.0
  foreach cell $cells {
    lassign $cell x y a cell_name
    if {$x >= $rllx && $x < $rurx && $y >= $rlly && $y < $rury} {
      set base [expr {$base + $a}]
      if {[drift_unit $cell_name]} { set grown [expr {$grown + ($drift_size ? 1 : $a)}] }
    }
  }
  set total [expr {$drift_size ? $drift_count : $grown_area}]
  set drift [expr {$base + ($total > 0 ? $drift_area * $grown / $total : 0)}]
  lappend report [format "%-14s %10.0f %10.0f %10.0f %7.1f%% %7.1f%%" $region_name $area $free $base \
    [expr {100 * $base / $free}] [expr {100 * $drift / $free}]]
}
lappend report [format "%-14s %10s %10.0f %10.0f %7.1f%% %7.1f%%" whole "" $free_area $cell_area \
  [expr {100 * $utilization}] [expr {100 * ($cell_area + $drift_area) / $free_area}]]

set channel [open $env(CHECK_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {$failures > 0} { error "check: $failures floorplan or scan targets missed" }
