source flow/settings.tcl
source flow/libraries.tcl

read_verilog $env(NETLIST)
link_design ppmrx
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set site_width [expr {[[$inverter getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$inverter getSite] getHeight] / double($dbu)}]

# cell and macro area, counting each flip-flop as its scan twin
set scan_master [[ord::get_db] findMaster $scan_flop]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    continue
  }
  if {[string match sg13g2_dfrbpq_* [$master getName]]} { set master $scan_master }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# outline
if {$core_height eq ""} {
  set core_area [expr {$macro_area + $cell_area * (1 + $placement_growth) / $target_utilization}]
  set height [expr {sqrt($core_area / $aspect_ratio)}]
} else {
  set height $core_height
}
set rows [expr {round($height / $row_height)}]
set height [expr {$rows * $row_height}]
set die_height [expr {$height + 2 * $core_margin_y}]
set sites [expr {round(($die_height * $aspect_ratio - 2 * $core_margin_x) / $site_width)}]
set width [expr {$sites * $site_width}]
set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}]] \
  -core_area [list $x0 $y0 $x1 $y1]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by master and hierarchy
proc find_macro {master path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master [[$inst getMaster] getName]] && [string match $path [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] instances of $master match $path" }
  return [lindex $found 0]
}
proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set count0 [find_macro RM_IHPSG13_1P_512x64_* u_ingest.*u_count0.u_sram]
set count1 [find_macro RM_IHPSG13_1P_512x64_* u_ingest.*u_count1.u_sram]
set posterior [find_macro RM_IHPSG13_1P_512x64_* u_inner.*u_posterior.u_sram]
set alpha [find_macro RM_IHPSG13_1P_512x32_* u_inner.*u_alpha.u_sram]
set banks {}
foreach b {0 1 2 3} { lappend banks [find_macro RM_IHPSG13_2P_512x16_* u_messages.*u_bank$b.u_sram] }

# Every SRAM has its pins on the bottom edge in R0, so MX turns them to face up.
# west column, south to north; count1 and posterior stand macro_gap apart, which channel B gives up
set west_free [expr {$height - [macro_height $count0] - [macro_height $count1] \
  - [macro_height $posterior] - [macro_height $alpha]}]
set channel_a [expr {round($west_free * $channel_a_share / $row_height) * $row_height}]
set y $y0
place_macro -macro_name [$count0 getName] -location [list $x0 $y] -orientation MX -exact
set channel_a_bottom [expr {$y + [macro_height $count0]}]
set y [expr {$channel_a_bottom + $channel_a}]
set channel_a_top $y
place_macro -macro_name [$count1 getName] -location [list $x0 $y] -orientation R0 -exact
set y [expr {$y + [macro_height $count1] + $macro_gap}]
place_macro -macro_name [$posterior getName] -location [list $x0 $y] -orientation MX -exact
set y [expr {$y1 - [macro_height $alpha]}]
place_macro -macro_name [$alpha getName] -location [list $x0 $y] -orientation R0 -exact
set strip_left [expr {$x0 + [macro_width $alpha]}]
set strip_right [expr {$x0 + $west_column_width}]

# east column, south to north; bank1 and bank2 stand macro_gap apart, which channel C2 gives up
# snapped west onto the site grid, so the east column may stand a fraction of a site off the edge
set east_x [expr {$x0 + floor(($width - $east_column_width) / $site_width) * $site_width}]
set bank_height [macro_height [lindex $banks 0]]
set east_free [expr {$height - 4 * $bank_height}]
set channel_c1 [expr {round($east_free * $channel_c1_share / $row_height) * $row_height}]
set y $y0
place_macro -macro_name [[lindex $banks 0] getName] -location [list $east_x $y] -orientation MX -exact
set channel_c1_bottom [expr {$y + $bank_height}]
set y [expr {$channel_c1_bottom + $channel_c1}]
set channel_c1_top $y
place_macro -macro_name [[lindex $banks 1] getName] -location [list $east_x $y] -orientation R0 -exact
set y [expr {$y + $bank_height + $macro_gap}]
place_macro -macro_name [[lindex $banks 2] getName] -location [list $east_x $y] -orientation MX -exact
set y [expr {$y1 - $bank_height}]
place_macro -macro_name [[lindex $banks 3] getName] -location [list $east_x $y] -orientation R0 -exact

# macros must lie in the core, apart, with pins on a horizontal edge
set macros [list $count0 $count1 $posterior $alpha {*}$banks]
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  if {$llx < $x0 - 0.001 || $lly < $y0 - 0.001 || $urx > $x1 + 0.001 || $ury > $y1 + 0.001} {
    error "floorplan: [$inst getName] leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX}} { error "floorplan: [$inst getName] is [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# keep-outs: rows cut around every macro, and a wider strip along its pin edge
cut_rows -halo_width_x $macro_halo_sides -halo_width_y $macro_halo_sides -row_min_width $narrow_channel
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  set left [expr {max($x0, $llx - $macro_halo_sides)}]
  set right [expr {min($x1, $urx + $macro_halo_sides)}]
  if {[$inst getOrient] eq "R0"} {
    set region [list $left [expr {max($y0, $lly - $macro_halo_pins)}] $right $lly]
  } else {
    set region [list $left $ury $right [expr {min($y1, $ury + $macro_halo_pins)}]]
  }
  if {[lindex $region 3] > [lindex $region 1]} { create_blockage -region $region }
}

# Channels narrower than narrow_channel between two macros, or between a macro and the core edge,
# are closed to cells, which could not be reached there without detours.
set edges [list [list $x0 $y0 $x0 $y1] [list $x1 $y0 $x1 $y1] [list $x0 $y0 $x1 $y0] [list $x0 $y1 $x1 $y1]]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set closed 0
foreach a $boxes {
  foreach b [concat $boxes $edges] {
    if {$a eq $b} continue
    lassign $a allx ally aurx aury
    lassign $b bllx blly burx bury
    # side by side
    set gap [expr {$bllx - $aurx}]
    set low [expr {max($ally, $blly)}]
    set high [expr {min($aury, $bury)}]
    if {$gap > 0.001 && $gap < $narrow_channel && $high > $low} {
      create_blockage -region [list $aurx $low $bllx $high]
      incr closed
    }
    # one above the other
    set gap [expr {$blly - $aury}]
    set low [expr {max($allx, $bllx)}]
    set high [expr {min($aurx, $burx)}]
    if {$gap > 0.001 && $gap < $narrow_channel && $high > $low} {
      create_blockage -region [list $low $aury $high $blly]
      incr closed
    }
  }
}
puts "floorplan: $closed narrow channels closed"

# pins
set tagger [get_ports {tt_valid tt_frame_start tt_counts[*] tt_correction[*] tt_correction_valid}]
set bus [get_ports {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}]
set stream [get_ports {dec_data[*] dec_valid dec_last dec_ready}]
set test [get_ports {core_clk core_rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $tagger -region [format "left:%.2f-%.2f" $channel_a_bottom $channel_a_top]
set_io_pin_constraint -pin_names $bus -region [format "top:%.2f-%.2f" $strip_left $strip_right]
set_io_pin_constraint -pin_names $stream -region [format "right:%.2f-%.2f" $channel_c1_bottom $channel_c1_top]
set_io_pin_constraint -pin_names $test -region [format "bottom:%.2f-%.2f" $strip_right $east_x]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

file mkdir $env(BUILD_DIR)
write_db $env(BUILD_DIR)/1_floorplan.odb
write_def $env(BUILD_DIR)/1_floorplan.def
