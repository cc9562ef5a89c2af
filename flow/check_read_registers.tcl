source flow/settings.tcl
source flow/libraries.tcl
if {[file extension $env(READ_DB)] eq ".def"} { read_def $env(READ_DB) } else { read_db $env(READ_DB) }
if {[info exists env(READ_MUTATION)] && $env(READ_MUTATION) ne ""} { source $env(READ_MUTATION) }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bound $read_register_distance
set report {}
set faults {}
proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# SRAMs by master name
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
if {[llength $srams] == 0} { lappend faults "no SRAM (RM_IHPSG13_*) in [file tail $env(READ_DB)]" }

lappend report "SRAM read registers: capture pin to read data pin, Manhattan between pin centres, bound [format %g $bound] um"
lappend report [format "%-28s %5s %5s %9s  %-12s %s" SRAM pins regs "farthest" "SRAM pin" "capture pin"]

# Each loaded read data pin is followed through every cell that is neither a flip-flop nor a
# latch, as the cell's timing view tells, up to the first sequential input pins.
set sequential {}
set captures {}
foreach sram $srams {
  set sram_name [$sram getName]
  set pin_count 0
  set registers {}
  set farthest {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {[AB]_DOUT*} $pin] || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    if {$loads == 0} continue
    incr pin_count
    lassign [pin_centre $iterm] pin_x pin_y
    set reached 0
    set visited [dict create $net 1]
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          lappend faults "$sram_name/$pin reaches $master [$inst getName] before any register"
          continue
        }
        if {![dict exists $sequential $master]} {
          set cell [get_lib_cells -quiet $master]
          if {[llength $cell] != 1} { error "read registers: no timing view for $master" }
          dict set sequential $master [get_property $cell is_sequential]
        }
        if {![dict get $sequential $master]} {
          foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $visited $next]} {
              dict set visited $next 1
              lappend queue $next
            }
          }
          continue
        }
        incr reached
        # the database keeps the netlist's escapes, which the report leaves out
        set capture [string map {\\ {}} "[$inst getName]/[[$load getMTerm] getName]"]
        lassign [pin_centre $load] capture_x capture_y
        set distance [expr {abs($capture_x - $pin_x) + abs($capture_y - $pin_y)}]
        dict set registers [$inst getName] 1
        if {![dict exists $captures $capture] || $distance > [lindex [dict get $captures $capture] 0]} {
          dict set captures $capture [list $distance $sram_name/$pin]
        }
        if {![llength $farthest] || $distance > [lindex $farthest 0]} { set farthest [list $distance $pin $capture] }
      }
    }
    if {$reached == 0} { lappend faults "$sram_name/$pin reaches no register" }
  }
  if {$pin_count == 0} {
    lappend faults "$sram_name has no read data pin with a load"
  } elseif {![llength $farthest]} {
    lappend faults "$sram_name: no register captures its read data"
  }
  if {[llength $farthest]} {
    lassign $farthest distance pin capture
    lappend report [format "%-28s %5d %5d %9.2f  %-12s %s" $sram_name $pin_count [dict size $registers] $distance $pin $capture]
  } else {
    lappend report [format "%-28s %5d %5d %9s" $sram_name $pin_count 0 -]
  }
}
lappend report "pins: read data pins with a load; regs: registers reached; farthest: the farthest capture pin, in um"

# registers beyond the bound, farthest first
set far {}
dict for {capture entry} $captures {
  lassign $entry distance source
  if {$distance > $bound} { lappend far [list $distance $capture $source] }
}
set far [lsort -real -decreasing -index 0 $far]
foreach fault $faults { lappend report "FAIL  $fault" }
foreach entry $far {
  lassign $entry distance capture source
  lappend report [format "FAIL  %s is %.2f um from %s" $capture $distance $source]
}

if {[llength $faults]} {
  set result "read registers: not measured in full, [llength $faults] [expr {[llength $faults] == 1 ? {fault} : {faults}}]"
} elseif {[llength $far]} {
  lassign [lindex $far 0] distance capture
  set result [format "read registers: %d of %d farther than %g um from their pins, farthest %s at %.2f um" \
    [llength $far] [dict size $captures] $bound $capture $distance]
} else {
  set result [format "read registers: %d within %g um of their pins" [dict size $captures] $bound]
}
lappend report $result

set channel [open $env(READ_REPORT) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[llength $faults] || [llength $far]} { error $result }
