# wire parasitics
# With corner_parasitics clear, both corners take the platform's nominal wire values and one
# nominal extraction. With it set, each corner is timed on what sign-off times it on: the kit's
# extraction rules, the cut resistance that the technology LEF states, and the capacitance
# scaled to the corner's RC spread, max RC at the slow corner and min RC at the fast one.
set rc_spread {slow 1.12 typ 1.0 fast 0.88}
set extraction_rules $env(PLATFORM)/IHP_rcx_patterns.rules

proc cut_resistances {} {
  set channel [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set found {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $channel
  if {![dict size $found]} { error "parasitics: no cut resistance in $::env(TECH_LEF)" }
  return $found
}

proc corners_loaded {} {
  lmap corner {slow typ fast} { expr {[sta::find_scene $corner] ne "NULL" ? $corner : [continue]} }
}

proc set_wire_parasitics {} {
  source $::env(PLATFORM)/setRC.tcl
  if {!$::corner_parasitics} return

  # The database's cut resistance is what extraction reads.
  set tech [ord::get_db_tech]
  set cuts [cut_resistances]
  dict for {layer ohms} $cuts {
    set cut [$tech findLayer $layer]
    if {$cut ne "NULL"} { $cut setResistance $ohms }
  }

  # estimates: the platform's values, capacitance scaled for each corner, cuts in kilohms
  set channel [open $::env(PLATFORM)/setRC.tcl]
  set layers {}
  set wires {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      lappend layers $layer $r $c
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
      lappend wires $kind $r $c
    }
  }
  close $channel
  if {![llength $layers] || [llength $wires] != 6} { error "parasitics: setRC.tcl not understood" }
  foreach corner [corners_loaded] {
    set scale [dict get $::rc_spread $corner]
    foreach {layer r c} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    dict for {layer ohms} $cuts {
      if {[$tech findLayer $layer] ne "NULL" && $layer ne "Cont"} {
        set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
    foreach {kind r c} $wires {
      set_wire_rc -$kind -corner $corner -resistance $r -capacitance [expr {$c * $scale}]
    }
  }
  puts "parasitics: corners [corners_loaded] on sign-off's RC spread, cuts as the LEF states"
}

# Extraction of a routed stage, read back for timing. Nominal: one file for every corner.
# Corner parasitics: one file a corner, the extracted capacitance scaled by its unit line.
proc extract_stage {prefix} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $prefix.spef
  if {!$::corner_parasitics} {
    read_spef $prefix.spef
    return
  }
  read_corner_files $prefix
}

proc read_corner_files {prefix} {
  set channel [open $prefix.spef]
  set text [read $channel]
  close $channel
  foreach corner {slow typ fast} {
    set scale [dict get $::rc_spread $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "parasitics: no C_UNIT line in $prefix.spef" }
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
  foreach corner [corners_loaded] { read_spef -corner $corner ${prefix}_$corner.spef }
}
