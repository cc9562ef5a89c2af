source flow/settings.tcl
source flow/libraries.tcl
read_db $env(BUILD_DIR)/3_pdn.odb
read_sdc $func_sdc
source $env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Synthesis buffers wide nets for estimated wires. Placement starts without them, and design
# repair buffers the nets again for the limits on placed wires. Buffers at ports stay, so that
# each port keeps its own net.
set buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set nets [list [[$inst getFirstInput] getNet] [[$inst getFirstOutput] getNet]]
  if {[llength [concat {*}[lmap net $nets {$net getBTerms}]]]} continue
  lappend buffers [$inst getName]
}
if {[llength $buffers]} { remove_buffers {*}$buffers }
puts "global place: [llength $buffers] buffers of synthesis removed"

# SRAM read registers
# The register behind each read data pin is held to a band of rows along the macro's pin edge,
# just outside its keep-out, so the read has no wire to cross before it is captured. The band
# takes the first rows that no blockage touches.
set read_bands {}
set read_total 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set registers {}
  set pin_ys {}
  foreach iterm [$inst getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set b [$iterm getBBox]
    set pin_x [expr {([$b xMin] + [$b xMax]) / 2}]
    set pin_y [expr {([$b yMin] + [$b yMax]) / 2}]
    set queue [list [$iterm getNet]]
    set found 0
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$load getMTerm] getName] eq "D"} {
          dict set registers [$cell getName] [list $cell $pin_x $pin_y]
          incr found
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          lappend queue [[$cell getFirstOutput] getNet]
        }
      }
    }
    if {$found} { lappend pin_ys $pin_y }
  }
  if {![dict size $registers]} continue
  set mean_y [expr {[tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys])}]
  set north [expr {[$box yMax] - $mean_y < $mean_y - [$box yMin]}]
  set edge [expr {$north ? [$box yMax] : [$box yMin]}]

  # rows of the band, nearest the edge first
  set levels {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} continue
    if {$north ? [$r yMin] < $edge : [$r yMax] > $edge} continue
    set clear 1
    foreach blockage [$block getBlockages] {
      set k [$blockage getBBox]
      if {[$k yMin] < [$r yMax] && [$k yMax] > [$r yMin] && [$k xMin] < [$box xMax] && [$k xMax] > [$box xMin]} { set clear 0; break }
    }
    if {!$clear} continue
    dict lappend levels [expr {$north ? [$r yMin] - $edge : $edge - [$r yMax]}] $row
  }
  set depths [lrange [lsort -integer [dict keys $levels]] 0 [expr {$read_register_rows - 1}]]
  if {[llength $depths] < $read_register_rows} { error "global place: [$inst getName] has [llength $depths] clear rows along its pin edge" }
  set rows {}
  foreach depth $depths { lappend rows {*}[dict get $levels $depth] }
  set band_y0 [tcl::mathfunc::min {*}[lmap row $rows {expr {[[$row getBBox] yMin]}}]]
  set band_y1 [tcl::mathfunc::max {*}[lmap row $rows {expr {[[$row getBBox] yMax]}}]]
  set band_x0 [expr {max([$box xMin], [$core xMin])}]
  set band_x1 [expr {min([$box xMax], [$core xMax])}]

  set name [string range [lindex [split [$inst getName] .] end-1] 2 end]
  set region [odb::dbRegion_create $block read_$name]
  odb::dbBox_create $region $band_x0 $band_y0 $band_x1 $band_y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region read_$name]
  dict for {register entry} $registers { $group addInst [lindex $entry 0] }
  lappend read_bands [list $name $band_x0 $band_y0 $band_x1 $band_y1 $rows $registers]
  incr read_total [dict size $registers]
}
if {[llength $read_bands] != 8} { error "global place: read registers found for [llength $read_bands] SRAMs, not 8" }
puts "global place: $read_total SRAM read registers held in bands along [llength $read_bands] pin edges"

# time-tagger port registers
# Each register behind a tt_ pin is held to a strip along the west edge beside the pins, so the
# port budget is not spent on wire inside the block. The strip is theirs alone, so each finds a
# site level with its pin. It stops short of count1's read-register band, which reaches the
# same corner.
set port_registers {}
set pin_low inf
set pin_high -inf
foreach bterm [$block getBTerms] {
  if {![string match tt_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_low [expr {min($pin_low, [$box yMin])}]
  set pin_high [expr {max($pin_high, [$box yMax])}]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$input && [$iterm isInputSignal] || !$input && [$iterm isOutputSignal]} {
        if {[string match sg13g2_sdf* $master]} {
          if {!$input || [[$iterm getMTerm] getName] eq "D"} { dict set port_registers [$inst getName] [list $inst $pin_y] }
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          lappend queue [[expr {$input ? [$inst getFirstOutput] : [$inst getFirstInput]}] getNet]
        }
      }
    }
  }
}
set strip_x1 [expr {int([$core xMin] + $port_strip_width * $dbu)}]
set strip_y0 [expr {int($pin_low - 10 * $dbu)}]
set strip_y1 [expr {int($pin_high + 10 * $dbu)}]
foreach band $read_bands {
  lassign $band name bx0 by0 bx1 by1
  if {$bx0 >= $strip_x1 || $by1 <= $strip_y0 || $by0 >= $strip_y1} continue
  if {$by0 > ($strip_y0 + $strip_y1) / 2} { set strip_y1 [expr {min($strip_y1, $by0)}] } else { set strip_y0 [expr {max($strip_y0, $by1)}] }
}
set region [odb::dbRegion_create $block tagger_port]
odb::dbBox_create $region [$core xMin] $strip_y0 $strip_x1 $strip_y1
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region tagger_port]
dict for {name entry} $port_registers { $group addInst [lindex $entry 0] }
puts "global place: [dict size $port_registers] time-tagger port registers held beside their pins"

# unit regions
# Each part names a unit's registers by a pattern and takes a channel of the floorplan. Its gates
# carry no unit name in the flat netlist, so each joins the part that holds most registers in its
# forward cone (flow/unit_cells.py). The regions are inclusive, so other logic may share them.
if {[llength $unit_regions]} {
  proc band_of {name} {
    global read_bands
    set band [lsearch -inline -index 0 $read_bands $name]
    if {$band eq ""} { error "global place: no read band of $name" }
    lrange $band 1 4
  }
  set column_east [[[$block findInst u_ingest.u_count0.u_sram] getBBox] xMax]
  set alpha_east [[[$block findInst u_inner.u_alpha.u_sram] getBBox] xMax]
  set channels [dict create \
    channel_a [list [list $strip_x1 [lindex [band_of count0] 3] $column_east [lindex [band_of count1] 1]]] \
    channel_b [list [list [$core xMin] [lindex [band_of posterior] 3] $column_east [lindex [band_of alpha] 1]] \
      [list $alpha_east [lindex [band_of alpha] 1] $column_east [$core yMax]]]]
  set words {}
  foreach {part pattern channel} $unit_regions {
    if {![dict exists $channels $channel]} { error "global place: unknown channel $channel for $part" }
    set region [odb::dbRegion_create $block $part]
    foreach box [dict get $channels $channel] { odb::dbBox_create $region {*}$box }
    $region setRegionType INCLUSIVE
    odb::dbGroup_create $region $part
    lappend words $part=$pattern
  }
  set held [dict create]
  foreach line [split [exec python3 flow/unit_cells.py $env(BUILD_DIR)/3_pdn.def {*}$words] \n] {
    lassign $line part name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getGroup] ne "NULL"} continue
    [$block findGroup $part] addInst $inst
    dict incr held $part
  }
  dict for {part count} $held { puts "global place: $count cells of $part held in their region" }
}

# corridor between channels A and B
# Every net between the two west channels runs up the middle column along the east edge of count1
# and the posterior. A soft blockage keeps global placement's cells off a strip of it, so those
# wires find room.
if {$corridor_width > 0} {
  set count1 [[$block findInst u_ingest.u_count1.u_sram] getBBox]
  set posterior [[$block findInst u_inner.u_posterior.u_sram] getBBox]
  set corridor [odb::dbBlockage_create $block [$count1 xMax] [$count1 yMin] \
    [expr {[$count1 xMax] + int($corridor_width * $dbu)}] [$posterior yMax]]
  $corridor setSoft
  puts [format "global place: corridor of %.1f um kept clear beside count1 and the posterior" $corridor_width]
}

# unit padding
# Units whose wiring is denser than their cells are given empty sites on each side during global
# placement, so that their cells spread over more routing.
dict for {unit sites} $unit_padding {
  set padded {}
  foreach line [split [exec python3 flow/unit_cells.py $env(BUILD_DIR)/3_pdn.def $unit=^$unit\\.] \n] {
    set inst [$block findInst [lindex $line 1]]
    if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} { lappend padded $inst }
  }
  set_placement_padding -instances $padded -left $sites -right $sites
  puts "global place: [llength $padded] cells of $unit padded by $sites sites a side"
}

# drift-size placement
if {$drift_growth > 0} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}] }
  }
  set drift_cells [get_cells -hierarchical $drift_units]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set sites [expr {int(ceil($drift_growth * $cell_area / [llength $drift_cells] / (2.0 * $site * $height)))}]
  set_placement_padding -instances $drift_cells -left $sites -right $sites
  puts "global place: [llength $drift_cells] drift-unit cells padded by $sites sites a side"
}

# Timing weights the nets but adds no buffers. Buffers that placement plans while the cells are
# still spread stay to the end, so design repair at detailed placement buffers the final wires.
set placement_options {}
if {$timing_driven} { lappend placement_options -timing_driven -keep_resize_below_overflow 0 }
if {$routability_driven} { lappend placement_options -routability_driven }
global_placement -density $place_density {*}$placement_options

# Each port register then moves level with its own pin, and legalization finds it a site nearby.
dict for {name entry} $port_registers {
  lassign $entry inst pin_y
  set height [[$inst getMaster] getHeight]
  $inst setLocation [$core xMin] [expr {$pin_y - $height / 2}]
}

# Each read register then takes a site of its own in its band, as close to its pin as the
# registers before it along the edge leave room for.
# Timing-driven placement also puts its buffers into the groups; they leave for the legalizer.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set worst 0
set released 0
foreach band $read_bands {
  lassign $band name bx0 by0 bx1 by1 rows registers
  set group [$block findGroup read_$name]
  foreach inst [$group getInsts] {
    if {![dict exists $registers [$inst getName]]} { $group removeInst $inst; incr released }
  }
  array unset next
  foreach row $rows {
    set r [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {max($bx0, [$r xMin])}]
    set next($row) [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
  }
  foreach entry [lsort -integer -index 1 [dict values $registers]] {
    lassign $entry inst pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      set r [$row getBBox]
      set origin [lindex [$row getOrigin] 0]
      set wanted [expr {$origin + int(round(double($pin_x - $width / 2 - $origin) / $site)) * $site}]
      set x [expr {max($next($row), $wanted)}]
      if {$x + $width > min($bx1, [$r xMax])} continue
      set cost [expr {abs($x + $width / 2 - $pin_x) + abs(([$r yMin] + [$r yMax]) / 2 - $pin_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $row] }
    }
    if {$best eq {}} { error "global place: no site left in the band of $name for [$inst getName]" }
    lassign $best cost x row
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set next($row) [expr {$x + int(ceil(double($width) / $site)) * $site}]
    set worst [expr {max($worst, $cost)}]
  }
}
puts [format "global place: read registers set in their bands, farthest centre %.1f um from its pin; %d other cells left the bands" [expr {$worst / double($dbu)}] $released]

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $env(BUILD_DIR)/4_global_place.odb
write_def $env(BUILD_DIR)/4_global_place.def
