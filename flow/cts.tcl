source flow/settings.tcl
source flow/corners.tcl
source flow/report.tcl
read_db $env(BUILD_DIR)/6_detailed_place.odb
read_sdc $func_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# cells the builder may use; by default its own choice
set tree_cells [expr {[llength $clock_tree_cells] ? [list -buf_list $clock_tree_cells] : {}}]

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
if {!$sram_clock_branches} {
  set_clock_latency [expr {-$sram_clock_lead}] [get_pins $sram_clocks]
  puts "cts: [llength $sram_clocks] SRAM clock pins lead by $sram_clock_lead ns"
}

# SRAM clock branches
# Each SRAM's clock pins and the registers that capture its read data hang on one buffer placed
# beside the macro's pin edge, so that the two clock paths share all but the branch's own
# levels and the read path keeps little clock pessimism. The clock pins take the branch buffer's
# output and the read registers a second buffer and the tree below it.
if {$sram_clock_branches} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branch_master [[ord::get_db] findMaster $sram_branch_buffer]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set branches 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pins {}
    set registers {}
    set pin_xs {}
    set pin_ys {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} continue
      if {[string match {[AB]_CLK} $pin]} {
        lappend clock_pins $iterm
        set box [$iterm getBBox]
        lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[string match {[AB]_DOUT*} $pin]} {
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[string match sg13g2_sdf* [[$cell getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            lappend registers [$cell findITerm CLK]
          }
        }
      }
    }
    if {![llength $clock_pins] || ![llength $registers]} { error "cts: [$inst getName] has no clock pin or no read register" }
    set clock_net [[lindex $clock_pins 0] getNet]
    foreach iterm [concat $clock_pins $registers] {
      if {[$iterm getNet] ne $clock_net} { error "cts: [[$iterm getInst] getName] is not on the clock of [$inst getName]" }
    }

    # A buffer's name differs from its net's, because a parasitics file gives both one name space.
    set name [string range [lindex [split [$inst getName] .] end-1] 2 end]
    set buffer [odb::dbInst_create $block $branch_master sram_clock_buffer_$name]
    set net [odb::dbNet_create $block sram_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $net
    }
    set read_buffer [odb::dbInst_create $block $branch_master sram_read_buffer_$name]
    set read_net [odb::dbNet_create $block sram_read_clock_$name]
    $read_net setSigType CLOCK
    [$read_buffer findITerm A] connect $net
    [$read_buffer findITerm X] connect $read_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $read_net
    }

    # beyond the keep-out and the read band, level with the clock pin
    set box [$inst getBBox]
    set pin_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
    set reach [expr {int($macro_halo_pins * $dbu) + ($read_register_rows + 1) * $row_height}]
    set y [expr {[$box yMax] - $pin_y < $pin_y - [$box yMin] ? [$box yMax] + $reach : [$box yMin] - $reach - $row_height}]
    foreach cell [list $buffer $read_buffer] offset {-1 1} {
      $cell setLocation [expr {$pin_x + $offset * [$branch_master getWidth] - [$branch_master getWidth] / 2}] $y
      $cell setPlacementStatus PLACED
    }
    incr branches
  }
  puts "cts: $branches SRAM clock branches"

  # The branches are built first, so that the tree above them is balanced on their delay.
  clock_tree_synthesis -root_buf $clock_root_buffer -distance_between_buffers $clock_buffer_distance \
    -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$tree_cells {*}$env(TREE_OPTIONS) \
    -clk_nets [lmap net [$block getNets] { expr {[string match sram_read_clock_* [$net getName]] ? [$net getName] : [continue]} }]

  # A macro's lead over its read registers is the delay of their own branch. Shallow branches get
  # buffers ahead of their read buffer, so that every branch has the same number of levels.
  if {$sram_read_levels_even} {
    set depths {}
    foreach read_buffer [lmap inst [$block getInsts] { expr {[string match sram_read_buffer_* [$inst getName]] ? $inst : [continue]} }] {
      set depth 0
      set nets [list [[$read_buffer findITerm X] getNet]]
      while {[llength $nets]} {
        incr depth
        set below {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} continue
            set output [$cell findITerm X]
            if {$output eq "NULL"} { set output [$cell findITerm Y] }
            lappend below [$output getNet]
          }
        }
        set nets $below
      }
      dict set depths $read_buffer $depth
    }
    set deepest [tcl::mathfunc::max {*}[dict values $depths]]
    set lead_master [[ord::get_db] findMaster $sram_lead_buffer]
    set added 0
    dict for {read_buffer depth} $depths {
      set name [string range [$read_buffer getName] [string length sram_read_buffer_] end]
      set input [$read_buffer findITerm A]
      set location [$read_buffer getLocation]
      for {set level $depth} {$level < $deepest} {incr level} {
        set buffer [odb::dbInst_create $block $lead_master sram_lead_buffer_${name}_$level]
        set net [odb::dbNet_create $block sram_lead_clock_${name}_$level]
        $net setSigType CLOCK
        set above [$input getNet]
        $input disconnect
        $input connect $net
        [$buffer findITerm A] connect $above
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {[lindex $location 0] + ($level - $depth + 2) * [$branch_master getWidth]}] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        incr added
      }
    }
    puts "cts: read branch levels [lmap {cell depth} $depths { list [string range [$cell getName] [string length sram_read_buffer_] end] $depth }]"
    puts "cts: read branches of $deepest levels, $added buffers added ahead of shallow ones"
  }
}

# clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$tree_cells {*}$env(TREE_OPTIONS)

# The tree builder evens the SRAM clock pins out against the read registers below them. Each
# pin goes back onto its branch buffer, so that the macro leads its read registers by the levels of
# their own tree, and the buffers left without a load go.
if {$sram_clock_branches} {
  set rejoined 0
  set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach inst $srams {
    set name [string range [lindex [split [$inst getName] .] end-1] 2 end]
    set branch_net [$block findNet sram_clock_$name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]] || $net eq "NULL" || $net eq $branch_net} continue
      $iterm disconnect
      $iterm connect $branch_net
      incr rejoined
      while {$net ne $branch_net && ![llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]} {
        set driver [lindex [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set above [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $above
      }
    }
  }
  puts "cts: $rejoined SRAM clock pins back on their branch buffers"
}

# read branches to their least levels
# The whole tree's builder rebuilds the read branches that the first one made, so their depth
# is known only now. A branch whose read registers sit too few levels below the branch buffer
# gets buffers between the branch net and everything on it but the SRAM's own clock pins.
if {$sram_clock_branches && $sram_read_levels_least > 0} {
  set lead_master [[ord::get_db] findMaster $sram_lead_buffer]
  set added 0
  set levels {}
  foreach inst [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] {
    set name [string range [lindex [split [$inst getName] .] end-1] 2 end]
    set branch_net [$block findNet sram_clock_$name]
    set least {}
    foreach iterm [$inst getITerms] {
      if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {![string match sg13g2_sdf* [[$cell getMaster] getName]] || [[$load getMTerm] getName] ne "D"} continue
        set count 1
        set net [[$cell findITerm CLK] getNet]
        while {$net ne $branch_net} {
          set driver [lindex [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
          if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            error "cts: read register [$cell getName] of [$inst getName] is not below its branch buffer"
          }
          incr count
          set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$least eq "" || $count < $least} { set least $count }
      }
    }
    if {$least eq ""} { error "cts: [$inst getName] has no read register" }
    lappend levels [list $name $least]
    if {$least >= $sram_read_levels_least} continue
    set loads [lmap load [$branch_net getITerms] { expr {[$load isInputSignal] && [$load getInst] ne $inst ? $load : [continue]} }]
    set origin [[[lindex $loads 0] getInst] getLocation]
    set above $branch_net
    for {set level $least} {$level < $sram_read_levels_least} {incr level} {
      set buffer [odb::dbInst_create $block $lead_master sram_lead_buffer_${name}_$level]
      set net [odb::dbNet_create $block sram_lead_clock_${name}_$level]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $above
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {[lindex $origin 0] + ($level - $least + 1) * [$lead_master getWidth]}] [lindex $origin 1]
      $buffer setPlacementStatus PLACED
      set above $net
      incr added
    }
    foreach load $loads {
      $load disconnect
      $load connect $above
    }
  }
  puts "cts: read register levels below the branch buffers $levels"
  puts "cts: $added buffers added so that every read branch has $sram_read_levels_least levels or more"
}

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
read_sdc $func_sdc

estimate_parasitics -placement
report_clock_skew
report_stage cts

write_db $env(BUILD_DIR)/7_cts.odb
write_def $env(BUILD_DIR)/7_cts.def
