source flow/settings.tcl
source flow/libraries.tcl
read_db $env(BUILD_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flip-flop is rebuilt as its scan twin under the same name. Until the chains are stitched,
# the scan input reads the flop's own output, so no pin floats through placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D RESET_B Q} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $nets Q]
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    puts "scan swap: [$inst getName] ($master) is left out of scan"
    incr left
  }
}
puts "scan swap: $swapped flip-flops replaced by $scan_flop"
if {$left > 0} { error "scan swap: $left registers left out of scan" }

write_db $env(BUILD_DIR)/2_scan_swap.odb
write_def $env(BUILD_DIR)/2_scan_swap.def
