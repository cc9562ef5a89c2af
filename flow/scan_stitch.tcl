source flow/settings.tcl
source flow/libraries.tcl
read_db $env(BUILD_DIR)/4_global_place.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# Flops that the test clock multiplexer reaches are on the apb_clk tree; the walk passes clock
# gates and buffers but stops at registers.
set multiplexer {}
foreach inst [$block getInsts] {
  if {[string match u_apb_clock_mux.* [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    lappend multiplexer $inst
  }
}
if {[llength $multiplexer] != 1} { error "scan stitch: [llength $multiplexer] test clock multiplexers found" }
set apb_flops {}
set queue [list [[[lindex $multiplexer 0] findITerm X] getNet]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match sg13g2_sdf* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { dict set apb_flops [$inst getName] 1 }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend queue [$output getNet] }
    }
  }
}

# Order by placement: bands across the core, each walked in the other direction from the last.
# lsort is stable, so sorting by x and then by band keeps x in order within each band.
set band_count [expr {4 * $scan_chains}]
set band_height [expr {double([$core dy]) / $band_count}]
set core_order {}
set apb_order {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {min($band_count - 1, int(($y - [$core yMin]) / $band_height))}]
  if {$band % 2} { set x [expr {-$x}] }
  if {[dict exists $apb_flops [$inst getName]]} {
    lappend apb_order [list $band $x $inst]
  } else {
    lappend core_order [list $band $x $inst]
  }
}
set core_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core_order]] { lindex $entry 2 }]
set apb_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $apb_order]] { lindex $entry 2 }]

# The apb_clk flops join the order as one group, beside the core flop nearest their centre.
set order $core_order
if {[llength $apb_order]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $apb_order {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $apb_order]}]
  set centre_y [expr {$sum_y / [llength $apb_order]}]
  set best 0
  set best_distance inf
  set index 0
  foreach inst $core_order {
    # a synchronizer's first stage would feed the lockup latch ahead of the group
    if {[string match *.u_stage1 [$inst getName]]} {
      incr index
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  set order [linsert $core_order [expr {$best + 1}] {*}$apb_order]
}

# chains balanced within one flop
set total [llength $order]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  # A chain ends on a core_clk flop, since scan_out is timed against core_clk in the functional
  # mode, and not on a synchronizer's first stage, whose node may be metastable. The last flop
  # that is neither moves to the end.
  set last [expr {[llength $members] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    set name [[lindex $members $k] getName]
    if {![dict exists $apb_flops $name] && ![string match *.u_stage1 $name]} break
  }
  if {$k < 0} { error "scan stitch: chain $chain has no flop to end on" }
  if {$k != $last} {
    set moved [lindex $members $k]
    set members [linsert [lreplace $members $k $k] end $moved]
  }
  set tail [lindex $members end]
  if {[dict exists $apb_flops [$tail getName]] || [string match *.u_stage1 [$tail getName]]} {
    error "scan stitch: chain $chain ends on [$tail getName]"
  }
  lappend chains $members
  incr start $length
}

# stitching
set latch_master [[ord::get_db] findMaster $lockup_latch]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0
proc domain {inst} {
  global apb_flops
  expr {[dict exists $apb_flops [$inst getName]] ? "apb_clk" : "core_clk"}
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set previous {}
  foreach inst [lindex $chains $chain] {
    # A lockup latch, open while the launching tree's clock is low, holds the bit for the other tree.
    if {$previous ne "" && [domain $previous] ne [domain $inst]} {
      set name "scan_lockup_$chain\_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "$name\_tie"]
      set tie_net [odb::dbNet_create $block "$name\_release"]
      set latch_net [odb::dbNet_create $block "$name\_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      set net $latch_net
      incr latches
    }
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm Q] getNet]
    set previous $inst
  }

  # The scan-out port leaves its tie cell for the chain's last output. Where synthesis drove the
  # tied port through a buffer, that buffer is left without a load, and tie repair would later give
  # its input a tie cell of its own, so it goes too where the settings say so.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master] || ($scan_out_buffers_removed && [string match sg13g2_buf_* $master])} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

# lockup latches and their ties join the supplies
source flow/supplies.tcl

set lengths [lmap members $chains { llength $members }]
puts "scan stitch: [llength $flops] flops, [dict size $apb_flops] on apb_clk, chains of $lengths, $latches lockup latches"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { error "scan stitch: chains out of balance" }

write_db $env(BUILD_DIR)/5_scan_stitch.odb
write_def $env(BUILD_DIR)/5_scan_stitch.def
write_verilog $env(BUILD_DIR)/5_scan_stitch.v
