source flow/settings.tcl

# One corner a session, as sign-off times them: slow for setup, fast for hold.
set corner $env(WORST_CORNER)
set mode $env(WORST_MODE)
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]

# technology, cells and SRAMs at this corner
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
foreach library $env([string toupper $corner]_LIBS) { read_liberty $library }
read_db $env(WORST_DB)
if {[info exists env(WORST_MUTATION)] && $env(WORST_MUTATION) ne ""} { source $env(WORST_MUTATION) }
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift constraints/shift.sdc] $mode]

# parasitics
# The flow extracts once and writes the same file under each corner's name, so each corner reads
# its own file unscaled.
set spef [format $env(WORST_PARASITICS) $corner]
read_spef $spef

# Drivers without parasitics are allowed only where their net has no load (unused SRAM outputs,
# dangling tie outputs), so a SPEF of another database cannot pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "worst paths: parasitic annotation report not understood"
}
if {$partial > 0} { error "worst paths: $partial drivers only partly annotated by $spef" }
set block [ord::get_db_block]
set loaded_unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} { set iterm [$block findBTerm $name] }
  if {$iterm eq "NULL"} { error "worst paths: unannotated driver $name not in the database" }
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend loaded_unannotated $name }
}
if {[llength $loaded_unannotated]} {
  error "worst paths: [llength $loaded_unannotated] loaded drivers have no parasitics in $spef, first [lindex $loaded_unannotated 0]"
}

# objects
# The SRAMs' Liberty cells carry no macro flag, so they are found by master name.
set srams [get_cells -hier -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != 8} { error "worst paths: [llength $srams] SRAMs, not 8" }
set registers [lmap cell [all_registers] {
  expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? [continue] : $cell}
}]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

proc path_depth {path_end} {
  set cells 0
  set buffers 0
  set inverters 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_lib_cells -of_objects [$pin instance]]
    incr cells
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[get_property $cell is_inverter]} { incr inverters }
  }
  list $cells $buffers $inverters
}

set report {}
set empty {}
proc worst_path {group args} {
  global check report empty
  set ends [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    lappend empty $group
    lappend report [format "%-34s %9s" $group "no path"]
    return
  }
  set worst [lindex $ends 0]
  lassign [path_depth $worst] cells buffers inverters
  lappend report [format "%-34s %9.3f  %-14s %5d %5d %5d  %s -> %s" $group [get_property $worst slack] [$worst check_role] \
    $cells $buffers $inverters [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

lappend report "$mode mode, $corner corner, worst $check_name path of each group ([file tail $spef])"
lappend report [format "%-34s %9s  %-14s %5s %5s %5s  %s" group "slack ns" check cells buf inv "startpoint -> endpoint"]

# path groups
if {$mode eq "func"} {
  worst_path "time-tagger inputs to registers" -from [get_ports -filter "direction == input" tt_*] -to $registers
  worst_path "registers to tt_correction" -from $registers -to [get_ports tt_correction*]
  worst_path "decoded stream inputs to registers" -from [get_ports -filter "direction == input" dec_*] -to $registers
  worst_path "registers to decoded stream outputs" -from $registers -to [get_ports -filter "direction == output" dec_*]
  # apb_rst_n is a reset, bounded like core_rst_n, and not part of the bus
  worst_path "APB inputs to registers" -from [get_ports -filter "direction == input" apb_p*] -to $registers
  worst_path "registers to APB outputs" -from $registers -to [get_ports -filter "direction == output" apb_p*]
  worst_path "SRAM outputs to registers" -through $sram_outputs -to $registers
  worst_path "registers to SRAM inputs" -from $registers -to $srams
  worst_path "register to register" -from $registers -to $registers
} else {
  worst_path "scan shift, scan_clk" -from [get_clocks scan_clk] -to [get_clocks scan_clk]
  worst_path "scan shift, register to register" -from $registers -to $registers
}
lappend report "cells: combinational cells on the data path; buf includes delay cells"

# SRAM read capture
# Every register that a read data pin reaches before another register, each by its worst setup
# path; the distance runs from the SRAM pin to the register's capture pin.
proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {$mode eq "func" && $check eq "max"} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lappend report ""
  lappend report "SRAM read capture, farthest register from a read data pin (Manhattan, pin to pin, um)"
  lappend report [format "%-28s %-22s %5s %5s %9s  %-22s %-20s %s" SRAM "output edge" pins regs distance "SRAM pin" "register at" register]
  foreach sram $srams {
    set name [get_full_name $sram]
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set farthest -1
    set followed 0
    set captured {}
    set pin_y {}
    foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
      set iterm [$block findITerm [get_full_name $pin]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      incr followed
      lassign [pin_centre $iterm] pin_x y
      lappend pin_y $y
      set ends [find_timing_paths -path_delay max -through $pin -to $registers -group_path_count 10000 -endpoint_path_count 1]
      foreach path_end $ends {
        set capture [get_property $path_end endpoint]
        dict set captured [get_full_name [$capture instance]] 1
        lassign [pin_centre [$block findITerm [get_full_name $capture]]] capture_x capture_y
        set distance [expr {abs($capture_x - $pin_x) + abs($capture_y - $y)}]
        if {$distance > $farthest} {
          set farthest $distance
          set far_pin [get_property $pin lib_pin_name]
          set far_register [get_full_name [$capture instance]]
          set far_at [format "(%.2f, %.2f)" $capture_x $capture_y]
        }
      }
    }
    if {$farthest < 0} {
      lappend empty "read capture of $name"
      lappend report [format "%-28s %-22s %5d %5d %9s" $name - $followed 0 "no register"]
      continue
    }
    # pins on the lower or upper edge, as the macro's orientation puts them
    set mean_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    set low [expr {[$box yMin] / $dbu}]
    set high [expr {[$box yMax] / $dbu}]
    set edge [expr {$mean_y - $low < $high - $mean_y ? [format "south, y %.2f" $low] : [format "north, y %.2f" $high]}]
    lappend report [format "%-28s %-22s %5d %5d %9.2f  %-22s %-20s %s" $name $edge $followed [dict size $captured] $farthest $far_pin $far_at $far_register]
  }
  lappend report "pins: read data pins with a load; regs: registers reached; output edge: the SRAM edge that holds those pins"
}

# paths of an ECO
# The worst path through each net that the ECO touched, found by the net's driver pin. A net
# driven by a tie cell carries a constant and has no path.
if {[info exists env(WORST_NETS)] && $env(WORST_NETS) ne ""} {
  set channel [open $env(WORST_NETS)]
  set eco_nets [split [string trim [read $channel]] \n]
  close $channel
  lappend report ""
  lappend report "worst $check_name path through each net that the ECO touched ([file tail $env(WORST_NETS)])"
  lappend report [format "%-40s %9s  %-14s %5s %5s %5s  %s" net "slack ns" check cells buf inv "startpoint -> endpoint"]
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "worst paths: ECO net $name not in the database" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "worst paths: ECO net $name has no driver" }
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend report [format "%-40s %9s" $name "tie"]
      continue
    }
    set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if {![string match {*\\*} $pin_name]} { set pin_name [string map {[ \\[ ] \\]} $pin_name] }
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} { error "worst paths: driver $pin_name of ECO net $name not found" }
    # clock nets belong to the clock report, and nets held by case analysis have no path here
    if {[llength [get_property $pin clocks]]} {
      lappend report [format "%-40s %9s" $name "clock"]
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      lappend report [format "%-40s %9s" $name "at $value"]
      continue
    }
    set ends [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1 -through $pin]
    if {![llength $ends]} {
      # a path that an exception takes out of this check only, such as a crossing's hold false path
      set other [dict get {max min min max} $check]
      set loose [find_timing_paths -path_delay $other -group_path_count 1 -through $pin]
      if {[llength $loose]} {
        set path_end [lindex $loose 0]
        lappend report [format "%-40s %9s  %-14s %5s %5s %5s  %s -> %s" $name "none" "only $other" - - - \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        continue
      }
      # in shift mode scan_en holds the functional data paths off at the scan muxes
      if {$mode ne "shift"} { lappend empty "ECO net $name" }
      lappend report [format "%-40s %9s" $name "no path"]
      continue
    }
    set worst [lindex $ends 0]
    lassign [path_depth $worst] cells buffers inverters
    lappend report [format "%-40s %9.3f  %-14s %5d %5d %5d  %s -> %s" $name [get_property $worst slack] [$worst check_role] \
      $cells $buffers $inverters [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

lappend report ""
set channel [open $env(WORST_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[llength $empty]} { error "worst paths: no path for [join $empty {, }]" }
