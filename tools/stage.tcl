# The run ends by the checks that PNR_CHECKS names; the others belong to later stages.
set checks [expr {[info exists env(PNR_CHECKS)] ? $env(PNR_CHECKS) : {}}]
foreach check {placement power_grid routed route_violations antennas clocked timed setup hold limits} {
  if {$check ni $checks} { check_run -note [list $check off "left to a later stage"] }
}
if {[llength $checks]} { check_run $checks }
source $env(STAGE_SCRIPT)
