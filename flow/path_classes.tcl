source flow/settings.tcl

# One corner a session, as sign-off times them: slow for setup, fast for hold.
set corner $env(CLASSES_CORNER)
if {$corner ni {slow fast}} { error "path classes: corner $corner is neither slow nor fast" }
set check [dict get {slow max fast min} $corner]

# technology, cells and SRAMs at this corner
define_corners $corner
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
foreach library $env([string toupper $corner]_LIBS) { read_liberty -corner $corner $library }
read_db $env(CLASSES_DB)
if {[info exists env(CLASSES_MUTATION)] && $env(CLASSES_MUTATION) ne ""} { source $env(CLASSES_MUTATION) }
set block [ord::get_db_block]

# The port budgets follow the built tree once the core_clk pin drives tree buffers alone.
set root_loads {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend root_loads [[[$iterm getInst] getMaster] getName] }
}
set ::clock_tree_built [expr {[llength $root_loads] && ![llength [lsearch -all -inline -not -regexp $root_loads {^sg13g2_(buf|inv)_}]]}]
read_sdc $func_sdc

# parasitics
source flow/parasitics.tcl
if {$env(CLASSES_PARASITICS) eq "estimated"} {
  set_wire_parasitics
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  set spef [format $env(CLASSES_PARASITICS) $corner]
  read_spef $spef
  # Drivers without parasitics pass only where their net has no load, so a SPEF of another
  # database cannot pass.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "path classes: parasitic annotation report not understood"
  }
  if {$partial > 0} { error "path classes: $partial drivers only partly annotated by $spef" }
  set loaded_unannotated 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set term [$block findITerm $name]
    if {$term eq "NULL"} { set term [$block findBTerm $name] }
    if {$term eq "NULL"} { error "path classes: unannotated driver $name not in the database" }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr loaded_unannotated }
  }
  if {$loaded_unannotated} { error "path classes: $loaded_unannotated loaded drivers have no parasitics in $spef" }
  set parasitics [file tail $spef]
}

# objects
# The SRAMs' Liberty cells carry no macro flag, so they are found by master name.
set srams [get_cells -hier -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != 8} { error "path classes: [llength $srams] SRAMs, not 8" }
set registers [lmap cell [all_registers] {
  expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? [continue] : $cell}
}]
set banks [lmap cell $srams { expr {[string match u_messages.* [get_full_name $cell]] ? $cell : [continue]} }]

set unmatched {}
proc registers_named {args} {
  global registers unmatched
  set found {}
  foreach pattern $args {
    set cells [lmap cell $registers { expr {[string match $pattern [get_full_name $cell]] ? $cell : [continue]} }]
    if {![llength $cells]} { lappend unmatched "registers $pattern" }
    lappend found {*}$cells
  }
  return $found
}
proc sram_pins {cells args} {
  global unmatched
  set found {}
  foreach pattern $args {
    set pins [lmap pin [get_pins -of_objects $cells -filter "direction == input"] {
      expr {[string match $pattern [get_property $pin lib_pin_name]] ? $pin : [continue]}
    }]
    if {![llength $pins]} { lappend unmatched "SRAM pins $pattern" }
    lappend found {*}$pins
  }
  return $found
}
proc ports_named {direction args} {
  global unmatched
  set found {}
  foreach pattern $args {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} { lappend unmatched "$direction ports $pattern" }
    lappend found {*}$ports
  }
  return $found
}

# path classes
# name, setup and hold budget, then the start and end of the paths; no hold budget, no hold row
set address_pins [sram_pins $srams {[AB]_ADDR*}]
set data_pins [sram_pins $srams {[AB]_DIN*} {[AB]_BM*}]
set enable_pins [sram_pins $srams {[AB]_MEN} {[AB]_WEN} {[AB]_REN}]
set outer_addresses [registers_named u_outer.read_address_register* u_outer.write_address_register*]
set classes [list \
  [list "SRAM reads to read registers" {"0.00 + lead" ""} -from $srams -to $registers] \
  [list "registers to SRAM addresses" {"3.7 spare" "lead + cells"} -from $registers -to $address_pins] \
  [list "registers to SRAM data" {"3.7 spare" "lead + cells"} -from $registers -to $data_pins] \
  [list "registers to SRAM enables" {"6.15 - lead" "lead + cells"} -from $registers -to $enable_pins] \
  [list "inner recursion" {"6.32 logic" ""} \
    -from [registers_named u_inner.state_metric* u_inner.transition*] -to [registers_named u_inner.state_metric*]] \
  [list "table to slot lookups" {"6.32 logic" ""} \
    -from [registers_named u_branch_metric.table_entries*] -to [registers_named u_branch_metric.llr_slots*]] \
  [list "inner max trees" {"6.32 a stage" ""} -from [registers_named u_inner.*] \
    -to [registers_named u_inner.pair_* u_inner.maxstar_stage* u_inner.correction_stage* u_inner.bit0_* u_inner.extrinsic*]] \
  [list "inner messages to banks" {"3.7 spare" "lead + cells"} \
    -from [registers_named u_inner.extrinsic*] -to [sram_pins $banks {[AB]_DIN*}]] \
  [list "interleaved addresses" {"6.32 logic" ""} \
    -from [registers_named u_outer.u_read_address.* u_outer.u_write_address.*] -to $outer_addresses] \
  [list "outer addresses to banks" {"3.7 spare" "lead + cells"} -from $outer_addresses -to [sram_pins $banks {[AB]_ADDR*}]] \
  [list "bank reads to outer SISO" {"6.32 logic" ""} \
    -from [registers_named u_messages.u_bank*.read_data*] -to [registers_named u_outer.*]] \
  [list "estimator weighted sums" {"6.32 logic" ""} -from $registers \
    -to [registers_named u_estimator.early_weighted* u_estimator.late_weighted* u_estimator.beat_early_weighted* u_estimator.beat_late_weighted*]] \
  [list "time-tagger inputs" {"2.33 inside" "0.3 outside"} -from [ports_named input tt_*] -to $registers] \
  [list "time-tagger outputs" {"2.33 inside" "0.0 outside"} -from $registers -to [ports_named output tt_correction*]] \
  [list "decoded stream inputs" {"3.24 inside" "0.3 outside"} -from [ports_named input dec_*] -to $registers] \
  [list "decoded stream outputs" {"3.24 inside" "0.0 outside"} -from $registers -to [ports_named output dec_*]] \
  [list "APB inputs" {"11.74 inside" "0.3 outside"} -from [ports_named input apb_p*] -to $registers] \
  [list "APB outputs" {"11.74 inside" "0.0 outside"} -from $registers -to [ports_named output apb_p*]] \
  [list "core_clk to apb_clk crossing" {"7.40 bound" ""} -from [get_clocks core_clk] -to [get_clocks apb_clk]] \
  [list "apb_clk to core_clk crossing" {"7.40 bound" ""} -from [get_clocks apb_clk] -to [get_clocks core_clk]] \
  [list "reset pins" {"7.40 bound" ""} -from [ports_named input core_rst_n apb_rst_n]] \
  [list "register to register" {"6.32 logic" "0.05 uncert."} -from $registers -to $registers] \
]
if {[llength $unmatched]} { error "path classes: nothing matches [join [lsort -unique $unmatched] {, }]" }

set check_name [dict get {max setup min hold} $check]
set report {}
set clocks [expr {$::clock_tree_built ? "built tree" : "ideal clocks"}]
lappend report "path classes, worst $check_name path at the $corner corner ([file tail $env(CLASSES_DB)], $parasitics, $clocks)"
lappend report [format "%-30s %-13s %9s  %s" class budget "slack ns" endpoint]
set empty {}
set misses 0
foreach class $classes {
  set arguments [lassign $class name budgets]
  set budget [lindex $budgets [expr {$check eq "max" ? 0 : 1}]]
  if {$budget eq ""} continue
  set ends [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1 {*}$arguments]
  if {![llength $ends]} {
    lappend empty $name
    lappend report [format "%-30s %-13s %9s" $name $budget "no path"]
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  if {$slack < 0} { incr misses }
  lappend report [format "%-30s %-13s %9.3f  %s" $name $budget $slack [get_full_name [get_property $worst endpoint]]]
}
lappend report "budget: the plan's time for the class in ns (Speed grade at 135 MHz); $misses classes below zero slack"
lappend report ""

set channel [open $env(CLASSES_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[llength $empty]} { error "path classes: no path for [join $empty {, }]" }
