# every read register on its pin, then bank1's A_DOUT[0] register 60 um away from the macro
source [file join [file dirname [info script]] near_read_registers.tcl]
set moved 0
foreach entry $read_registers {
  lassign $entry sram pin inst
  if {![string match u_messages.*u_bank1.u_sram [$sram getName]] || [[$pin getMTerm] getName] ne "A_DOUT\[0\]"} continue
  set box [$sram getBBox]
  lassign [centre_dbu $pin] pin_x pin_y
  set step [$block micronsToDbu 60]
  if {2 * $pin_y < [$box yMin] + [$box yMax]} { set step [expr {-$step}] }
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + $step}]
  incr moved
}
if {$moved != 1} { error "far_read_register: $moved registers behind bank1's A_DOUT\[0\]" }
