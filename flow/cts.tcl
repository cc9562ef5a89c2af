source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
read_db $env(BUILD_DIR)/6_detailed_place.odb
read_sdc constraints/func.sdc
source $env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# early SRAM clocks
# The tree builds this pin latency in as real skew, so each macro's clock leads the registers
# around it, which shortens the read path and gives the address and data inputs hold.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && [string match {[AB]_CLK} $name]} { lappend sram_clocks [$inst getName]/$name }
  }
}
set_clock_latency [expr {-$sram_clock_lead}] [get_pins $sram_clocks]
puts "cts: [llength $sram_clocks] SRAM clock pins lead by $sram_clock_lead ns"

# clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$env(TREE_OPTIONS)

# trunk rule
# Nets that drive only tree buffers form the trunk. Double width and spacing keep the delay of
# the long runs to the SRAM corners low.
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : ""} }] {}]
  if {![llength $loads]} continue
  if {[llength [lsearch -all -inline -not -regexp $loads {^sg13g2_(buf|inv)_}]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets at double width"

# supplies of the new cells
source flow/supplies.tcl
detailed_placement
check_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc

estimate_parasitics -placement
report_clock_skew
report_stage cts

write_db $env(BUILD_DIR)/7_cts.odb
write_def $env(BUILD_DIR)/7_cts.def
