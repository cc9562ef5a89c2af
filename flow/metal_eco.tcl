source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
file mkdir $env(BUILD_DIR)/reports
read_db $env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

source $env(METAL_CONNECTIONS)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# connections
# Spare gates, their ties and the nets that they join are kept from repair in the base; they are
# freed here, since no repair runs in this stage.
global_route -start_incremental
set touched {}
set made 0
foreach {name pin net_name function} $metal_connections {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal eco: no instance $name ($function)" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal eco: $name has no pin $pin ($function)" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr made
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Each touched net loses its wires and is routed again in the incremental session.
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "metal eco: [expr {[llength $metal_connections] / 4}] connections, $made nets made, $rerouted nets routed again"

set_thread_count $route_threads
detailed_route -output_drc $env(BUILD_DIR)/reports/metal_eco_drc.rpt -verbose 1
check_antennas -report_file $env(BUILD_DIR)/reports/antennas_metal_eco.rpt

# The standard cells must stand as in the base: same masters, places and orientations.
if {[llength [$block getInsts]] != $cells_before} { error "metal eco: the cell count changed" }
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $placed_before [$inst getName]]} { error "metal eco: [$inst getName] changed" }
}
set file [open $env(BUILD_DIR)/reports/metal_eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

write_db $env(BUILD_DIR)/12_eco.odb
write_def $env(BUILD_DIR)/12_eco.def

extract_parasitics -ext_model_file $env(PLATFORM)/IHP_rcx_patterns.rules
write_spef $env(BUILD_DIR)/12_eco.spef
read_spef $env(BUILD_DIR)/12_eco.spef
report_stage metal_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
