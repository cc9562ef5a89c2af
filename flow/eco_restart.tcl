source flow/settings.tcl
source flow/libraries.tcl

# base revision's routed database
set base $env(ECO_BASE_DB)
if {[file extension $base] eq ".odb"} { read_db $base } else { read_def $base }
set block [ord::get_db_block]
set supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { dict set supplies [$net getName] [$net getSigType] }
}
if {![dict size $supplies]} { error "eco restart: $base holds no supply nets" }

# Standard cells and their wiring go, the spare cells too; the ports keep their nets, which lose
# every connection.
# The regions and groups belong to global placement, which makes them again.
set removed 0
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  foreach iterm [$net getITerms] { $iterm disconnect }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  $net setNonDefaultRule NULL
}
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "eco restart: $removed standard cells and their wiring removed from $base"

# floorplan alone: outline, rows, tracks, pins, macros, blockages and the grid's special wiring
set floorplan $env(BUILD_DIR)/eco_floorplan.def
file mkdir $env(BUILD_DIR)
write_def $floorplan

# The clock tree stage makes its trunk rule again and stops on a rule of the same name. The
# database cannot delete a rule, so it is cut from the floorplan's text.
set channel [open $floorplan]
set text [read $channel]
close $channel
regsub {\nNONDEFAULTRULES .*?\nEND NONDEFAULTRULES\n} $text "\n" text
set channel [open $floorplan w]
puts -nonewline $channel $text
close $channel

# new netlist, then the floorplan on it
# The session starts afresh, since linking into the loaded design would keep its rows, tracks,
# blockages and vias, and the floorplan would bring them twice. The supply nets and their pins
# are made first, because the floorplan reader skips every net and pin that the netlist lacks.
ord::clear
source flow/libraries.tcl
read_verilog $env(NETLIST)
link_design ppmrx
read_sdc $func_sdc
set block [ord::get_db_block]
dict for {name type} $supplies {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
}
read_def -floorplan_initialize $floorplan

# macros fixed where the base had them, standard cells unplaced
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed]} { error "eco restart: macro [$inst getName] is not fixed in the base floorplan" }
    incr macros
  } elseif {[$inst isPlaced]} {
    error "eco restart: [$inst getName] came placed from the floorplan"
  }
}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { error "eco restart: port [$bterm getName] has no pin in the base" }
}
set shapes 0
dict for {name type} $supplies {
  foreach swire [[$block findNet $name] getSWires] { incr shapes [llength [$swire getWires]] }
}
if {!$shapes} { error "eco restart: the grid's special wiring did not come across" }
if {[llength [$block getNonDefaultRules]]} { error "eco restart: the base's wire rules came across" }

source flow/supplies.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "eco restart: [llength [$block getInsts]] instances, $macros macros fixed, [llength [$block getBTerms]] pins,\
 [llength [$block getRows]] rows, [llength [$block getBlockages]] blockages, $shapes special shapes"

write_db $env(BUILD_DIR)/1_floorplan.odb
write_def $env(BUILD_DIR)/1_floorplan.def
