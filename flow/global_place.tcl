source flow/settings.tcl
source flow/libraries.tcl
read_db $env(BUILD_DIR)/3_pdn.odb
read_sdc constraints/func.sdc
source $env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers

# time-tagger port registers
# Each register behind a tt_ pin is held to a strip along the west edge beside the pins, so the
# port budget is not spent on wire inside the block. The strip is theirs alone, so each finds a
# site level with its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set core [$block getCoreArea]
set region [odb::dbRegion_create $block tagger_port]
odb::dbBox_create $region [$core xMin] [expr {int($pin_low - 10 * $dbu)}] \
  [expr {int([$core xMin] + $port_strip_width * $dbu)}] [expr {int($pin_high + 10 * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region tagger_port]
dict for {name entry} $port_registers { $group addInst [lindex $entry 0] }
puts "global place: [dict size $port_registers] time-tagger port registers held beside their pins"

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

# Timing-driven placement also buffers and sizes; the swapped scan flops are plain cells to it.
if {$timing_driven} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}

# Each port register then moves level with its own pin, and legalization finds it a site nearby.
dict for {name entry} $port_registers {
  lassign $entry inst pin_y
  set height [[$inst getMaster] getHeight]
  $inst setLocation [$core xMin] [expr {$pin_y - $height / 2}]
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $env(BUILD_DIR)/4_global_place.odb
write_def $env(BUILD_DIR)/4_global_place.def
