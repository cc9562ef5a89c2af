source flow/libraries.tcl
read_db $env(CHECK_DB)
read_sdc $env(CHECK_SDC)

# every endpoint timed, every register clocked once
set report $env(CHECK_REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
if {[file size $report] > 0} {
  set channel [open $report]
  puts [read $channel]
  close $channel
  error "constraints: $env(CHECK_SDC) leaves endpoints untimed or registers unclocked"
}
puts "constraints: $env(CHECK_SDC) times every endpoint"
