source flow/settings.tcl

set report {}
set failures 0
set classes 0
proc fail {text} {
  global failures report
  incr failures
  lappend report "FAIL  $text"
}
proc pass {text} {
  global report
  lappend report "pass  $text"
}
proc finish {} {
  global failures report classes env
  if {$failures} {
    lappend report "compare: $failures differences or missing classes in $classes classes"
  } else {
    lappend report "compare: $classes classes, every one equal"
  }
  if {[info exists env(COMPARE_REPORT)] && $env(COMPARE_REPORT) ne ""} {
    file mkdir [file dirname $env(COMPARE_REPORT)]
    set channel [open $env(COMPARE_REPORT) w]
    puts $channel [join $report \n]
    close $channel
  }
  puts [join $report \n]
  if {$failures} { error "compare: the databases differ" }
}

proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# libraries first, since a DEF holds no technology
proc load {path} {
  if {[ord::get_db_block] ne "NULL"} { ord::clear }
  uplevel #0 source flow/libraries.tcl
  if {[file extension $path] eq ".odb"} { read_db $path } else { read_def $path }
}

# Each class is a dictionary from a key to what must be equal under it.
proc describe {} {
  set block [ord::get_db_block]
  set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
  set layout {}

  set order {}
  set special {}
  set die [$block getDieArea]
  if {[$die dx] > 0 && [$die dy] > 0} { dict set layout die outline [box_um $die] }

  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list [um $x] [um $y] [[$row getSite] getName] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [um [$row getSpacing]]]
  }
  if {[llength $rows]} {
    dict set layout core area [box_um [$block getCoreArea]]
    dict set layout core rows [lsort $rows]
  }

  foreach grid [$block getTrackGrids] {
    dict set layout tracks [[$grid getTechLayer] getName] [list [$grid getGridX] [$grid getGridY]]
  }

  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend shapes [list [[$box getTechLayer] getName] {*}[box_um $box]] }
    }
    dict set layout pins [$bterm getName] [lsort $shapes]
    if {[$bterm getSigType] in {POWER GROUND} || ![llength $shapes]} continue
    lassign [lindex $shapes 0] layer llx lly urx ury
    set edge [expr {$llx <= [um [$die xMin]] ? "west" : $urx >= [um [$die xMax]] ? "east" \
      : $lly <= [um [$die yMin]] ? "south" : $ury >= [um [$die yMax]] ? "north" : "inside"}]
    set along [expr {$edge in {west east} ? ($lly + $ury) / 2 : ($llx + $urx) / 2}]
    dict lappend order $edge [list $along [$bterm getName]]
  }
  dict for {edge entries} $order {
    dict set layout order $edge [lmap entry [lsort -real -index 0 $entries] { lindex $entry 1 }]
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict set layout macros [$inst getName] [list [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
  }

  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          set shape [list via [$via getName] {*}[box_um $sbox]]
        } else {
          set layer [[$sbox getTechLayer] getName]
          set shape [list [$sbox getWireShapeType] {*}[box_um $sbox]]
        }
        dict lappend special "[$net getName] $layer" $shape
      }
    }
  }
  dict for {key shapes} $special { dict set layout special $key [lsort $shapes] }
  return $layout
}

proc value {entries key} {
  expr {[dict exists $entries $key] ? [dict get $entries $key] : {}}
}

# A differing key is named with the first few of its entries on each side.
proc sample {items} {
  set text [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} { append text ", ..." }
  return $text
}
proc compare_class {class text base other} {
  incr ::classes
  if {![dict size $base] || ![dict size $other]} {
    fail "$class: none found (base [dict size $base], other [dict size $other])"
    return 0
  }
  set differences 0
  foreach key [lsort [dict keys $base]] {
    if {![dict exists $other $key]} {
      if {[incr differences] <= 10} { fail "$class $key: missing in the other database" }
      continue
    }
    set left [dict get $base $key]
    set right [dict get $other $key]
    if {$left eq $right} continue
    if {[incr differences] > 10} continue
    if {$class eq "special"} {
      set lost [lmap shape $left { expr {[lsearch -sorted -exact $right $shape] < 0 ? $shape : [continue]} }]
      set found [lmap shape $right { expr {[lsearch -sorted -exact $left $shape] < 0 ? $shape : [continue]} }]
      fail "$class $key: [llength $lost] base shapes missing ([sample $lost]), [llength $found] shapes added ([sample $found])"
    } elseif {$class eq "order"} {
      for {set index 0} {[lindex $left $index] eq [lindex $right $index]} {incr index} {}
      fail "$class $key: pin [expr {$index + 1}] is [lindex $left $index] in the base, [lindex $right $index] in the other"
    } else {
      fail "$class $key: [sample $left] in the base, [sample $right] in the other"
    }
  }
  foreach key [lsort [dict keys $other]] {
    if {![dict exists $base $key] && [incr differences] <= 10} { fail "$class $key: only in the other database" }
  }
  if {$differences > 10} { fail "$class: [expr {$differences - 10}] more differences" }
  if {$differences == 0} { pass "$class: $text" }
  return $differences
}

# inputs
set paths {}
foreach side {COMPARE_BASE COMPARE_OTHER} {
  if {![info exists env($side)] || ![file isfile $env($side)]} {
    fail "input $side '[expr {[info exists env($side)] ? $env($side) : {}}]' is missing"
  }
  if {[info exists env($side)]} { lappend paths $env($side) }
}
if {$failures} { finish }
lassign $paths base_path other_path

load $base_path
set base_layout [describe]
load $other_path
if {[info exists env(COMPARE_MUTATION)] && $env(COMPARE_MUTATION) ne ""} { source $env(COMPARE_MUTATION) }
set other_layout [describe]
lappend report "compare: $base_path against $other_path"

# classes
foreach class {die core tracks pins order macros special} {
  foreach side {base other} {
    set layout [set ${side}_layout]
    set ${side}_$class [value $layout $class]
  }
}
compare_class die "outline [join [value $base_die outline]] um" $base_die $other_die
compare_class core "core [join [value $base_core area]] um, [llength [value $base_core rows]] rows" $base_core $other_core
compare_class tracks "[dict size $base_tracks] layers" $base_tracks $other_tracks
compare_class pins "[dict size $base_pins] pins, [llength [concat {*}[dict values $base_pins]]] shapes" $base_pins $other_pins
compare_class order [join [lmap {edge names} $base_order { expr {"$edge [llength $names]"} }] ", "] $base_order $other_order
compare_class macros "[dict size $base_macros] macros" $base_macros $other_macros
set counts [lmap {key shapes} $base_special { expr {"$key [llength $shapes]"} }]
compare_class special "[llength [concat {*}[dict values $base_special]]] shapes ([join $counts {, }])" $base_special $other_special

finish
